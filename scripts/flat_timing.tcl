# Flat timing across levels

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set partition_cell tpg_partition
file mkdir $reports
puts "flat: mode $mode, corner $corner"

# Read and link both levels
foreach lib $::env(FLAT_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PARTITION_NETLIST)
link_design -hier almonte_tpg

# Find the partition instances
set partitions [get_cells -quiet -filter "ref_name == $partition_cell" *]
if {[llength $partitions] != 4} {
  error "flat: [llength $partitions] instances of $partition_cell in the top, expected 4"
}
set partition_names [lsort [lmap cell $partitions {get_full_name $cell}]]
puts "flat: partitions $partition_names"

# Read parasitics by instance
read_spef $::env(FLAT_TOP_SPEF)
foreach name $partition_names {
  read_spef -path $name $::env(FLAT_PARTITION_SPEF)
}

# Read the mode's constraints
set ::clock_tree_built $::env(FLAT_CLOCK_TREE_BUILT)
read_sdc constraints/almonte_tpg.$mode.sdc

# Count drivers without parasitics
# Tie cells and drivers of nets without loads (unused ports and SRAM read ports) have no wires to extract, so only
# the others count.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set annotation_file [open $reports/annotation.rpt w]
puts $annotation_file $annotation
close $annotation_file
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  error "flat: annotation report not understood, see $reports/annotation.rpt"
}
set unannotated {}
set exempt 0
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  set on_cell [llength $driver]
  if {!$on_cell} {
    set driver [get_ports -quiet $name]
  }
  if {[llength $driver] != 1} {
    error "flat: driver '$name' of the annotation report not found"
  }
  set net [get_nets -quiet -of_objects $driver]
  set loads [expr {[llength $net] == 0 ? 0 : [llength [get_pins -quiet -of_objects $net]] +
    [llength [get_ports -quiet -of_objects $net]] - 1}]
  set tie [expr {$on_cell && [string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]}]
  if {$tie || $loads <= 0} {
    incr exempt
  } else {
    lappend unannotated $name
  }
}
puts "flat: $exempt drivers of ties and unloaded nets without parasitics, [llength $unannotated] others"
foreach name [lrange $unannotated 0 19] {
  puts "flat: no parasitics on $name"
}

# Report the worst paths of the whole block
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 3 \
  > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} -digits 3 \
  > $reports/hold.rpt
report_check_types -violators -digits 3 > $reports/violators.rpt
with_output_to_variable electrical { report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 }
set electrical_file [open $reports/electrical.rpt w]
puts $electrical_file $electrical
close $electrical_file
set electrical_violations [regexp -all {\(VIOLATED\)} $electrical]

# Report the worst paths that cross a partition's edge
set boundary [get_pins -of_objects $partitions]
report_checks -path_delay max -through $boundary -group_path_count 10 -digits 3 > $reports/boundary_setup.rpt
report_checks -path_delay min -through $boundary -group_path_count 10 -digits 3 > $reports/boundary_hold.rpt

# Report clock latency and skew
set clock_report [with_output_to_variable text {report_clock_latency -digits 3}]
if {[string trim $text] eq ""} {
  error "flat: the clock latency report is empty"
}
set clock_file [open $reports/clock_latency.rpt w]
puts $clock_file $text
close $clock_file

# Take rising register arrivals
# Each clock gets its earliest and latest arrival and their spread, derates included.
set latencies [dict create]
set clock ""
set edge ""
foreach line [split $text "\n"] {
  if {[regexp {^Clock (\S+)} $line -> clock]} {
    set edge ""
  } elseif {[regexp {^(rise|fall) -> } $line -> edge]} {
  } elseif {$edge eq "rise" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $line -> early late]} {
    dict set latencies $clock [list $early $late]
  } elseif {$edge eq "rise" && [regexp {^\s*([-0-9.]+) skew$} $line -> spread]} {
    dict lappend latencies $clock $spread
  }
}
if {[dict size $latencies] == 0} {
  error "flat: no clock in $reports/clock_latency.rpt"
}
dict for {clock values} $latencies {
  if {[llength $values] != 3} {
    error "flat: no rising latency and skew of $clock in $reports/clock_latency.rpt"
  }
}

# Summarize
proc path_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return "none"
  }
  format %.3f [sta::time_sta_ui [[lindex $paths 0] slack]]
}
set setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
set hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set setup_tns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
set hold_tns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
set boundary_setup [path_slack -path_delay max -through $boundary]
set boundary_hold [path_slack -path_delay min -through $boundary]
set summary "flat: $mode $corner setup $setup tns $setup_tns hold $hold tns $hold_tns boundary_setup $boundary_setup\
boundary_hold $boundary_hold unannotated [llength $unannotated] electrical $electrical_violations\
clocks [concat {*}[dict values [dict map {clock values} $latencies {list $clock {*}$values}]]]"
puts $summary
set summary_file [open $reports/summary.txt w]
puts $summary_file $summary
close $summary_file
