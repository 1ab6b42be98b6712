# Output ports taken off a netlist

# Usage: tclsh tools/drop_ports.tcl NETLIST COPY MODULE PORT...
# The ports stay as wires inside the module, so that the cells which drive them keep their connections.
lassign $argv source target module
set ports [lrange $argv 3 end]
if {$target eq "" || ![llength $ports]} {
    puts stderr "usage: tclsh tools/drop_ports.tcl NETLIST COPY MODULE PORT..."
    exit 2
}

set channel [open $source]
set text [read $channel]
close $channel

# Find the module header and its body
set pattern {(?:^|\n)\s*module\s+}
append pattern $module {\s*\(([^;]*)\)\s*;}
if {![regexp -indices $pattern $text header list]} {
    puts stderr "drop_ports: no non-ANSI header of module $module in $source"
    exit 1
}
set body_start [expr {[lindex $header 1] + 1}]
set body_end [string first "endmodule" $text $body_start]

set names [lmap name [split [string range $text {*}$list] ","] { string trim $name }]
set body [string range $text $body_start $body_end-1]
foreach port $ports {
    set at [lsearch -exact $names $port]
    if {$at < 0} {
        puts stderr "drop_ports: $module has no port $port"
        exit 1
    }
    set names [lreplace $names $at $at]
    set pattern {(\n\s*)output(\s+(?:\[[^\]]*\]\s*)?)}
    append pattern $port {(\s*;)}
    if {![regsub $pattern $body "\\1wire\\2$port\\3" body]} {
        puts stderr "drop_ports: no output declaration of $port in $module"
        exit 1
    }
    puts "drop_ports: $module/$port is a wire"
}

set channel [open $target w]
puts -nonewline $channel [string range $text 0 [lindex $list 0]-1]
puts -nonewline $channel [join $names ", "]
puts -nonewline $channel [string range $text [lindex $list 1]+1 $body_start-1]
puts -nonewline $channel $body
puts -nonewline $channel [string range $text $body_end end]
close $channel
