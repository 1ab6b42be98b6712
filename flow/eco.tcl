# Metal-only ECO on a routed level

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/trunk_nets.tcl
puts "== reading $::env(ECO_START)"
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
source $::env(EXTRACTION_RULES)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set touched [dict create]
set used_spares [dict create]
set edits {}

# Net of an instance's pin
proc pin_net {name pin} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: $name/$pin has no net"
  }
  return [[$iterm getNet] getName]
}

# Spares whose signal pins other nets' wires cover on the pin layers, which a router that holds those wires cannot
# reach; found once, over every net's wire
set ECO_PIN_LAYERS {Metal1}
set ECO_PIN_CLEARANCE 0.3
proc blocked_spares {} {
  set grow [expr {round($::ECO_PIN_CLEARANCE * $::dbu)}]
  set bin [expr {20 * $::dbu}]
  set pins [dict create]
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      set box [$iterm getBBox]
      set area [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] \
        [expr {[$box yMax] + $grow}] [$inst getName] [$iterm getNet]]
      dict lappend pins [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}] $area
    }
  }
  set blocked [dict create]
  set shape [odb::dbShape]
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      set layer [$shape getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni $::ECO_PIN_LAYERS} {
        continue
      }
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
          if {![dict exists $pins $bx,$by]} {
            continue
          }
          foreach area [dict get $pins $bx,$by] {
            lassign $area px0 py0 px1 py1 name pin_net
            if {$pin_net ne $net && $x1 > $px0 && $x0 < $px1 && $y1 > $py0 && $y0 < $py1} {
              dict set blocked $name 1
            }
          }
        }
      }
    }
  }
  return $blocked
}
set blocked [blocked_spares]
puts "eco: [dict size $blocked] spares have a pin under another net's wire on [join $ECO_PIN_LAYERS { or }]"

# Leave out the spares that an earlier try could not route to
if {[info exists ::env(ECO_EXCLUDE)] && [file exists $::env(ECO_EXCLUDE)]} {
  set channel [open $::env(ECO_EXCLUDE)]
  foreach name [split [string trim [read $channel]] \n] {
    if {$name ne ""} {
      dict set blocked $name 1
      puts "eco: $name left out, as an earlier try could not route to it"
    }
  }
  close $channel
}

# Unused spare of a cell nearest to an instance, by the centres of the two, with no pin under another net's wire
proc spare {cell near} {
  set target [$::block findInst $near]
  if {$target eq "NULL"} {
    error "eco: no instance $near"
  }
  set box [$target getBBox]
  set tx [expr {([$box xMin] + [$box xMax]) / 2}]
  set ty [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_distance -1
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_\[0-9\]+_${cell}_\[0-9\]+\$" $name] || [dict exists $::used_spares $name] ||
        [dict exists $::blocked $name]} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2 - $tx, ([$box yMin] + [$box yMax]) / 2 - $ty)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no unused spare $cell"
  }
  dict set ::used_spares $best 1
  puts [format "eco: spare %s, %.1f um from %s" $best [expr {$best_distance / double($::dbu)}] $near]
  return $best
}

# Loads of a net, antenna diodes aside
proc net_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match *antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# Net that a net takes its signal from through buffers and inverters
proc net_root {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [$net getName]
    }
    set net [$input getNet]
  }
  error "eco: no root of [$net getName]"
}

# Net of the same tree as a given net, on a pin of the instance nearest to an instance, with fewer loads than the
# limit; a tree's leaf takes a new sink, a reset branch a new load, within the fanout limit
proc net_with_room {pin near like limit} {
  set target [$::block findInst $near]
  set root [net_root [$::block findNet $like]]
  lassign [$target getLocation] tx ty
  set best {}
  set best_distance -1
  foreach inst [$::block getInsts] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || $inst eq $target} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $tx) + abs($y - $ty)}]
    if {$best_distance >= 0 && $distance >= $best_distance} {
      continue
    }
    set net [$iterm getNet]
    if {[net_loads $net] < $limit && [net_root $net] eq $root} {
      set best [$net getName]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no net of the tree of $like with room on a $pin pin"
  }
  puts [format "eco: %s, %.1f um from %s, of the tree of %s" $best [expr {$best_distance / double($::dbu)}] $near $like]
  return $best
}

# New net for the change
proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco: net $name exists"
  }
  odb::dbNet_create $::block $name
  dict set ::touched $name 1
  return $name
}

# Move an instance's pin onto a net; the net it leaves is routed again too
proc connect {name pin net_name} {
  set inst [$::block findInst $name]
  set net [$::block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "eco: no instance $name or net $net_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  set old [$iterm getNet]
  set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set ::touched $old_name 1
  }
  $iterm connect $net
  $inst setDoNotTouch $keep
  dict set ::touched $net_name 1
  lappend ::edits [list $name $pin $old_name $net_name]
  puts "eco: $name/$pin from $old_name to $net_name"
}

# Apply the change's netlist edit
puts "== editing by $::env(ECO_EDIT)"
source $::env(ECO_EDIT)
set channel [open $::env(ECO_REPORTS)/edits.txt w]
foreach edit $edits {
  puts $channel [join $edit "\t"]
}
close $channel
puts "eco: [llength $edits] pins moved, [dict size $touched] nets to route again"

# Route for at most ECO_ROUTE_SECONDS; what is left unrouted then fails the checks
set ECO_ROUTE_SECONDS 900

# Take up the wires of every net whose pins changed, and route those nets alone again
foreach {layer adjustment} $GRT_LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock [join $TRUNK_LAYERS -]
source $::env(TRUNK_ROUTING)
global_route -start_incremental
set channel [open $::env(ECO_REPORTS)/rerouted.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $channel $name
}
close $channel
global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS)/congestion.rpt

# Hold every other net's wires: the router may not take them up to make room
set held 0
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    if {[$net getWire] ne "NULL"} {
      $net setWireType FIXED
    }
    incr held
  }
}
puts "eco: $held nets held as they are"

detailed_route -output_drc $::env(ECO_REPORTS)/route_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER -verbose 1 -droute_time_limit $ECO_ROUTE_SECONDS

# A violation at a spare that the edit took stops the try, and names the spare for the next
set channel [open $::env(ECO_REPORTS)/route_drc.rpt]
set report [read $channel]
close $channel
set violations [regexp -all {violation type:} $report]
if {$violations > 0} {
  set at {}
  set names [regexp -all -inline {inst:(spare_[0-9A-Za-z_]+)} $report]
  foreach {- net_name} [regexp -all -inline {net:(\S+)} $report] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      lappend names - [[$iterm getInst] getName]
    }
  }
  foreach {- name} $names {
    if {[dict exists $used_spares $name] && $name ni $at} {
      lappend at $name
    }
  }
  set channel [open $::env(ECO_REPORTS)/unroutable.txt w]
  puts $channel [join $at \n]
  close $channel
  error "eco: $violations routing violations left, at the spares [join $at {, }]"
}

# No diode can be added in a metal-only change: an antenna violation stops the stage
set antennas [check_antennas -report_file $::env(ECO_REPORTS)/antenna.rpt]
puts "eco: $antennas antenna violations"
if {$antennas > 0} {
  error "eco: $antennas antenna violations, which a metal-only change can mend only by the edit (a spare diode)"
}
global_connect
foreach net [$block getNets] {
  $net setDoNotTouch 0
  if {[$net getWireType] eq "FIXED" && ![$net isSpecial]} {
    $net setWireType ROUTED
  }
}

write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
