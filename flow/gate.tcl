# Landing gate on the placed design

source $::env(FLOW_DIR)/load.tcl
open_stage 6_dpl
set block [ord::get_db_block]
set failures {}

proc fail {what} {
  lappend ::failures $what
  puts "gate: FAIL $what"
}

# Count SDC patterns that match nothing
# Each object query is wrapped while the SDC is read. A query through -of_objects names no pattern, and one with
# -quiet is the timer's own probe of an object's kind, so both are left alone.
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::gate_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set patterns {}
    set flags {}
    set skip 0
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-filter -of_objects}} {
        if {$word eq "-of_objects"} { set skip 1 }
        lappend flags $word [lindex $args [incr i]]
      } elseif {$word eq "-quiet"} {
        set skip 1
        lappend flags $word
      } elseif {[string match -* $word]} {
        lappend flags $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {!$skip} {
      foreach pattern $patterns {
        if {![llength [gate_QUERY -quiet {*}$flags $pattern]]} {
          lappend ::empty_queries "QUERY $pattern"
        }
      }
    }
    gate_QUERY {*}$args
  }]
}
# Note the inputs that the SDC bounds by a maximum delay, the asynchronous ones
set bounded_inputs {}
rename ::set_max_delay ::gate_set_max_delay
proc ::set_max_delay {args} {
  set from [lsearch -exact $args -from]
  if {$from >= 0} {
    foreach port [gate_get_ports -quiet [lindex $args $from+1]] {
      lappend ::bounded_inputs [get_full_name $port]
    }
  }
  gate_set_max_delay {*}$args
}
read_constraints
rename ::set_max_delay {}
rename ::gate_set_max_delay ::set_max_delay
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query {}
  rename ::gate_$query ::$query
}
puts "gate: [llength $empty_queries] SDC queries that match nothing"
foreach query [lsort -unique $empty_queries] {
  fail "SDC query matches nothing: $query"
}

# Find unconstrained endpoints
estimate_parasitics -placement
set unconstrained [with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}]
set count 0
set listed 0
foreach line [split $text "\n"] {
  if {[regexp {^\s+(\S+)\s*$} $line -> pin]} {
    incr listed
    set starts [lmap start [get_fanin -to [get_pins $pin] -startpoints_only -flat] { get_full_name $start }]
    set unbounded [lmap start $starts { expr {$start in $bounded_inputs ? [continue] : $start} }]
    if {[llength $starts] && ![llength $unbounded]} {
      puts "gate: $pin is reached only from inputs bounded by a maximum delay ([join $starts {, }])"
      continue
    }
    incr count
    fail "unconstrained endpoint $pin"
  }
}
if {$listed == 0 && [string trim $text] ne ""} {
  fail "unconstrained endpoint report not understood: [string trim $text]"
}
puts "gate: $count unconstrained endpoints"

# Check macros: inside the core, on the manufacturing grid, placed and legal
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
      [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
}
set overlaps [with_output_to_variable placement_text {catch {check_placement -verbose} placement_error}]
if {[info exists placement_error] && $placement_error ne ""} {
  fail "check_placement: $placement_error"
}
puts "gate: $macros macros checked"

# Check every supply pin of every instance is on a supply net
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$mterm getSigType]} {
      incr unconnected
      if {$unconnected <= 20} {
        fail "supply pin [$inst getName]/[$mterm getName] is not on a [$mterm getSigType] net"
      }
    }
  }
}
if {$unconnected > 20} {
  fail "[expr {$unconnected - 20}] more unconnected supply pins"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName]} error]} {
      fail "supply net [$net getName]: $error"
    }
  }
}
puts "gate: $unconnected unconnected supply pins"

# Report the verdict
set channel [open $reports/gate.rpt w]
foreach failure $failures {
  puts $channel "FAIL $failure"
}
puts $channel "[llength $failures] failures"
close $channel
if {[llength $failures]} {
  puts "gate: [llength $failures] failures on $DESIGN"
  exit 1
}
puts "gate: $DESIGN passed"
