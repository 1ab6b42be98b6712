# Diodes at hardened block pins

proc add_diode {master net x y} {
  set block [ord::get_db_block]
  set name "block_antenna_[incr ::block_antenna_count]"
  set diode [odb::dbInst_create $block $master $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}

# Centre of a box, moved by the offset away from the block outline where the box lies on its edge
proc outside_point {box outline offset} {
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= [$outline xMin]} {
    set x [expr {[$outline xMin] - $offset}]
  } elseif {[$box xMax] >= [$outline xMax]} {
    set x [expr {[$outline xMax] + $offset}]
  } elseif {[$box yMin] <= [$outline yMin]} {
    set y [expr {[$outline yMin] - $offset}]
  } elseif {[$box yMax] >= [$outline yMax]} {
    set y [expr {[$outline yMax] + $offset}]
  }
  list $x $y
}

# A second call replaces the diodes of the first. Repair after the first call gives tied block inputs a tie cell
# of their own and puts buffers between a block output and its gates, which leaves diodes on nets that no longer
# reach a block and gates without one.
proc protect_block_pins {masters cell offset_um} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set offset [expr {round($offset_um * [$block getDbUnitsPerMicron])}]

  # Remove the diodes of an earlier call
  set removed 0
  foreach inst [$block getInsts] {
    if {[string match block_antenna_* [$inst getName]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  if {$removed > 0} {
    puts "antenna: removed $removed diodes of the earlier pass"
  }

  set ::block_antenna_count 0
  set inputs 0
  set gates 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    set outline [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        add_diode $master $net {*}[outside_point [$iterm getBBox] $outline $offset]
        incr inputs
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set gate [$load getInst]
          if {![$load isInputSignal] || [[$gate getMaster] isBlock]} {
            continue
          }
          add_diode $master $net {*}[$gate getLocation]
          incr gates
        }
      }
    }
  }
  puts "antenna: $inputs diodes beside block inputs, $gates beside gates that blocks drive"
}
