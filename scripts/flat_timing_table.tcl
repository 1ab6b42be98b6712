# Flat timing results

if {[llength $argv] != 6} {
  puts stderr "usage: tclsh flat_timing_table.tcl FOLDER MODES CORNERS PARASITICS SETUP_FLOOR HOLD_FLOOR"
  exit 2
}
lassign $argv folder modes corners parasitics setup_floor hold_floor

# Read the summary of each mode and corner
set rows {}
set clock_rows {}
set faults {}
foreach mode $modes {
  foreach corner $corners {
    set run $folder/${mode}_$corner
    if {![file exists $run/summary.txt] || ![file exists $run/spef_misfits.txt]} {
      lappend faults "$mode $corner: no summary in $run"
      continue
    }
    set file [open $run/summary.txt r]
    set line [string trim [read $file]]
    close $file
    set number {(-?[0-9.]+|none)}
    if {![regexp "^flat: $mode $corner setup $number tns $number hold $number tns $number boundary_setup $number\
boundary_hold $number unannotated (\[0-9\]+) electrical (\[0-9\]+) clocks (\[^\n\]+)\$" $line -> setup setup_tns \
          hold hold_tns boundary_setup boundary_hold unannotated electrical clocks]
        || [llength $clocks] % 4 != 0} {
      lappend faults "$mode $corner: summary not understood: $line"
      continue
    }
    set file [open $run/spef_misfits.txt r]
    set misfits [string trim [read $file]]
    close $file
    if {![string is integer -strict $misfits]} {
      lappend faults "$mode $corner: misfit count not understood: $misfits"
      continue
    }
    lappend rows [list $mode $corner $setup $setup_tns $hold $hold_tns $boundary_setup $boundary_hold \
      $unannotated $misfits $electrical]
    foreach {clock early late spread} $clocks {
      if {![string is double -strict $early] || ![string is double -strict $late] || ![string is double -strict $spread]} {
        lappend faults "$mode $corner: clock arrivals not understood: $clocks"
      }
      lappend clock_rows [list $mode $corner $clock $early $late $spread]
    }

    # Judge the row
    foreach {what value} [list setup $setup hold $hold "boundary setup" $boundary_setup \
        "boundary hold" $boundary_hold] {
      if {$value eq "none" && [string match boundary* $what]} {
        lappend faults "$mode $corner: no path crosses a partition edge ($what)"
      } elseif {$value < [expr {[string match *setup $what] ? $setup_floor : $hold_floor}]} {
        lappend faults "$mode $corner: $what slack $value ns, under the floor of\
          [expr {[string match *setup $what] ? $setup_floor : $hold_floor}] ns"
      }
    }
    if {$unannotated > 0} {
      lappend faults "$mode $corner: $unannotated loaded drivers without parasitics"
    }
    if {$electrical > 0} {
      lappend faults "$mode $corner: $electrical slew, capacitance or fanout violations"
    }
    if {$misfits > 0} {
      lappend faults "$mode $corner: $misfits parasitics warnings that name no node or pin of the netlist"
    }
  }
}

# Print the table
set format "%-10s %-6s %8s %10s %8s %10s %10s %10s %6s %7s %10s"
puts [format $format mode corner setup "setup tns" hold "hold tns" "edge setup" "edge hold" "no rc" misfits \
  electrical]
foreach row $rows {
  puts [format $format {*}$row]
}

# Print the clock arrivals
puts ""
set format "%-10s %-6s %-8s %9s %9s %9s"
puts [format $format mode corner clock earliest latest spread]
foreach row $clock_rows {
  puts [format $format {*}$row]
}
puts "parasitics: $parasitics"
foreach fault $faults {
  puts "flat-timing: $fault"
}
if {[llength $faults] > 0} {
  puts "flat-timing: FAILED, [llength $faults] faults"
  exit 1
}
puts "flat-timing: PASSED"
