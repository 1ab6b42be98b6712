# Stage results table
#
# tclsh flow/results.tcl RESULTS_DIR

set folder [lindex $argv 0]

proc read_file {path} {
  if {![file exists $path]} {
    error "results: $path is missing"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Last match of a pattern in a log, or a dash where the stage does not report it
proc last_match {path pattern} {
  set found [regexp -all -inline -line $pattern [read_file $path]]
  if {![llength $found]} {
    return -
  }
  return [lindex $found end]
}

proc slack {stage mode corner key} {
  set line [lindex [split [read_file $::folder/reports/timing_${stage}_${mode}_$corner.rpt] \n] 0]
  if {![regexp "$key (-?\[0-9.\]+)" $line -> value]} {
    error "results: no $key in timing_${stage}_${mode}_$corner.rpt"
  }
  return $value
}

set logs {7_cts 7_cts 8_grt 8_grt final 9_route}
set wires {7_cts placement 8_grt "global routes" final extracted}
puts [format "%-7s %-14s %8s %9s %10s %12s %9s %5s %10s" stage wires setup_ns tns_ns hold_ns hold_fresh_ns \
  overflow drc area_um2]
foreach stage {7_cts 8_grt final} {
  set log $folder/logs/[dict get $logs $stage].log
  set overflow -
  if {$stage eq "8_grt"} {
    set overflow [lindex [last_match $log {^Total\s.*\s(\d+)\s*$}] end]
  }
  set drc -
  if {$stage eq "final"} {
    set drc [lindex [last_match $log {Number of violations = (\d+)}] end]
  }
  set area [lindex [last_match $log {^Design area (\d+) um\^2}] end]
  puts [format "%-7s %-14s %8.3f %9.3f %10.3f %12.3f %9s %5s %10s" $stage [dict get $wires $stage] \
    [slack $stage func slow setup] [slack $stage func slow tns] [slack $stage func fast hold] \
    [slack $stage func_fresh fast hold] $overflow $drc $area]
}
