# Stage set-up

source $::env(FLOW_DIR)/kit.cfg.tcl
source $::env(FLOW_DIR)/$::env(LEVEL).cfg.tcl
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports

# Read the libraries
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

proc read_kit_lefs {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}

proc open_stage {name} {
  puts "== reading $name"
  read_db $::results/$name.odb
}

proc save_stage {name} {
  puts "== writing $name"
  write_db $::results/$name.odb
  write_def $::results/$name.def
}

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::DONT_USE_CELLS
}

proc snap {value pitch} {
  expr {floor($value / $pitch + 1e-6) * $pitch}
}

# Place a group of ports evenly along one die edge, in the order given
proc place_edge_pins {ports edge from to} {
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set die [ord::get_die_area]
  set layer [expr {$edge in {left right} ? $::IO_PLACER_H : $::IO_PLACER_V}]
  set step [expr {($to - $from) / double($count)}]
  set position [expr {$from + $step / 2}]
  foreach port $ports {
    switch $edge {
      left   { set location [list [lindex $die 0] $position] }
      right  { set location [list [lindex $die 2] $position] }
      bottom { set location [list $position [lindex $die 1]] }
      top    { set location [list $position [lindex $die 3]] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# Ports of the block whose names match any of the patterns, in bus order
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  lsort -dictionary $names
}

# Instances whose master has the given name, sorted by instance name
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# Put each buffer, inverter or delay cell whose loads all lie in one fence into that fence, and one that drives
# only ports into the fence of its driver, so that legalizing keeps tree, port and hold buffers beside the
# registers they serve. A buffer that stands further than the reach from the fence stays where it is, since
# repair put it along a long wire.
proc fence_buffers {{reach 200.0}} {
  set block [ord::get_db_block]
  set limit [expr {round($reach * [$block getDbUnitsPerMicron])}]
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || ![regexp {_(buf|inv|dly)} [[$inst getMaster] getName]]} {
        continue
      }
      set input NULL
      set output NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output [$iterm getNet]
        } elseif {[$iterm isInputSignal]} {
          set input [$iterm getNet]
        }
      }
      if {$output eq "NULL" || $input eq "NULL"} {
        continue
      }
      set neighbours {}
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          lappend neighbours [$iterm getInst]
        }
      }
      if {[llength $neighbours] == 0} {
        foreach iterm [$input getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend neighbours [$iterm getInst]
          }
        }
      }
      set groups [lsort -unique [lmap neighbour $neighbours {$neighbour getGroup}]]
      if {[llength $groups] != 1 || $groups eq "NULL"} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance -1
      foreach box [[$groups getRegion] getBoundaries] {
        set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
        set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
        if {$distance < 0 || $dx + $dy < $distance} {
          set distance [expr {$dx + $dy}]
        }
      }
      if {$distance >= 0 && $distance <= $limit} {
        $groups addInst $inst
        incr joined
        set changed 1
      }
    }
  }
  puts "fences: $joined buffers joined the fences of their loads"
}
