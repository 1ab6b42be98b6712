# Clock trunk nets

# A clock net is part of the trunk when none of its loads ends the clock there, so each load passes it on
# through a buffer, inverter, gate or multiplexer. Nets into register, SRAM or partition clock pins are leaves.
proc passes_clock {iterm} {
  foreach other [[$iterm getInst] getITerms] {
    if {[$other isOutputSignal] && [sta::is_clock [get_pins [$other getName]]]} {
      return 1
    }
  }
  return 0
}

proc is_clock_net {net} {
  foreach iterm [$net getITerms] {
    if {[sta::is_clock [get_pins [$iterm getName]]]} {
      return 1
    }
  }
  return 0
}

proc trunk_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || ![is_clock_net $net]} {
      continue
    }
    set loads 0
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      if {![passes_clock $iterm]} {
        set leaf 1
        break
      }
    }
    if {$loads > 0 && !$leaf} {
      lappend found $net
    }
  }
  return $found
}
