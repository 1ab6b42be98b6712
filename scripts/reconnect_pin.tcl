# Netlist pin reconnection

if {[llength $argv] != 5} {
  puts stderr "usage: tclsh reconnect_pin.tcl IN.v OUT.v INSTANCE PIN NET (a net name or a constant such as 1'b0)"
  exit 2
}
lassign $argv in_path out_path instance pin net
set instance [string trimleft $instance \\]

# Read the netlist
set file [open $in_path r]
set text [read $file]
close $file

# Find the plain or escaped instance
set name_pattern [string map {\\ \\\\ . \\. [ \\[ ] \\] $ \\$ ( \\( ) \\) * \\* + \\+ ? \\? ^ \\^ | \\| \{ \\\{ \} \\\}} $instance]
set matches [regexp -all -indices -line -inline "^\\s*\\S+\\s+\\\\?${name_pattern}\\s+\\(" $text]
if {[llength $matches] != 1} {
  puts stderr "reconnect_pin: instance $instance found [llength $matches] times in $in_path"
  exit 1
}
set start [lindex $matches 0 1]
set end [string first ";" $text $start]

# Replace the pin's connection inside the instance
set pin_start [string first ".$pin\(" $text $start]
if {$pin_start < 0 || $pin_start > $end} {
  puts stderr "reconnect_pin: $instance has no pin $pin in $in_path"
  exit 1
}
set open_at [expr {$pin_start + [string length $pin] + 1}]
set close_at [string first ")" $text $open_at]
set old_net [string trim [string range $text [expr {$open_at + 1}] [expr {$close_at - 1}]]]
# An escaped identifier ends at white space, so one is added after it.
if {[string index $net 0] eq "\\"} {
  append net " "
}
set text [string replace $text [expr {$open_at + 1}] [expr {$close_at - 1}] $net]

# Write the copy
set file [open $out_path w]
puts -nonewline $file $text
close $file
puts "reconnect_pin: $instance.$pin moved from $old_net to [string trim $net] in $out_path"
