# Rewrite parts of an ECO patch in a form that suits their inputs' arrival times
#
# usage: tclsh restructure.tcl PATCH ROUTED REWRITES OUT
#
# PATCH is the netlist comparison's patch (eco_gates, eco_endpoints) and ROUTED the routed netlist that it patches.
# REWRITES sets `rewrites`, a list of {output_net remove_gates new_gates moves}: the gates of remove_gates, which
# together drive output_net, give way to new_gates, written as the patch writes its gates, the last of which
# drives output_net. Each move {name pin reference} then gives a reader of output_net (a changed pin of the patch, or
# an input of one of its gates) another new net of the same function. REWRITES may also set `aliases`, a list of
# {pin reference}: the pin of the routed netlist carries the reference's value through buffers or pairs of
# inverters, so that a new gate may read the copy that stands nearer. REWRITES may also set `expand`, a list of gates
# of the routed netlist: where the removed gates read such a gate's output, directly or through other gates of the
# list, the new gates may read that gate's inputs instead, and both forms are compared over those inputs, with the
# gate's function taken from ROUTED. The script fails unless every alias is such a chain in ROUTED, every expanded
# gate is a combinational gate of ROUTED whose inputs are driven there, the removed gates' other outputs stay
# inside them, the new gates read only what the removed ones read (or aliases of it, or the expanded gates'
# inputs), and the two forms, and every moved reader's new net, give the same value for every value of the inputs.
# REWRITES may also set `beside`, a list of {new_gate routed_gate}: the new gate reads the routed gate's output, and
# the ECO stage places it beside that gate, keeps its cell and leaves it out of the repairs, since the routed gate
# keeps its size and the wire that the patch adds to its net costs most there. The script fails unless each such
# gate is a gate of the rewritten patch that reads an output of that gate of ROUTED.

if {[llength $argv] != 4} {
  puts stderr "usage: tclsh restructure.tcl PATCH ROUTED REWRITES OUT"
  exit 2
}
lassign $argv patch_file routed_file rewrites_file out_file
source $patch_file
set aliases {}
set expand {}
set beside {}
source $rewrites_file

set log {}

# Gates and references in a canonical list form, so that equal ones compare equal as strings
proc canonical_gates {gates} {
  lmap gate $gates {
    lassign $gate name cell pin net inputs
    list $name $cell $pin $net [lmap input $inputs {list [lindex $input 0] [lrange [lindex $input 1] 0 end]}]
  }
}
set eco_gates [canonical_gates $eco_gates]
set eco_endpoints [lmap endpoint $eco_endpoints {
  list [lindex $endpoint 0] [lindex $endpoint 1] [lrange [lindex $endpoint 2] 0 end]
}]

proc fail {message} {
  puts stderr "restructure: FAIL, $message"
  exit 1
}

# The function of a cell, from its inputs' values
proc cell_value {cell values} {
  set type [regsub {^sg13g2_(.*)_[0-9]+$} $cell {\1}]
  proc_inputs $type $values
  switch $type {
    inv { return [expr {!$A}] }
    buf { return $A }
    and2 { return [expr {$A && $B}] }
    and3 { return [expr {$A && $B && $C}] }
    and4 { return [expr {$A && $B && $C && $D}] }
    nand2 { return [expr {!($A && $B)}] }
    nand3 { return [expr {!($A && $B && $C)}] }
    nand4 { return [expr {!($A && $B && $C && $D)}] }
    or2 { return [expr {$A || $B}] }
    or3 { return [expr {$A || $B || $C}] }
    or4 { return [expr {$A || $B || $C || $D}] }
    nor2 { return [expr {!($A || $B)}] }
    nor3 { return [expr {!($A || $B || $C)}] }
    nor4 { return [expr {!($A || $B || $C || $D)}] }
    nand2b { return [expr {!(!$A_N && $B)}] }
    nor2b { return [expr {!($A || !$B_N)}] }
    a21o { return [expr {($A1 && $A2) || $B1}] }
    a21oi { return [expr {!(($A1 && $A2) || $B1)}] }
    o21ai { return [expr {!(($A1 || $A2) && $B1)}] }
    a22oi { return [expr {!(($A1 && $A2) || ($B1 && $B2))}] }
    a221oi { return [expr {!(($A1 && $A2) || ($B1 && $B2) || $C1)}] }
    xor2 { return [expr {$A ^ $B}] }
    xnor2 { return [expr {!($A ^ $B)}] }
  }
  fail "no function known for cell $cell"
}

# Set the input pins' values as variables in the caller
proc proc_inputs {type values} {
  foreach {pin value} $values {
    upvar 1 $pin var
    set var $value
  }
}

# Value of every gate's output net, for one value of each leaf
proc evaluate {gates leaves} {
  set nets $leaves
  set pending $gates
  while {[llength $pending]} {
    set next {}
    foreach gate $pending {
      lassign $gate name cell pin net inputs
      set values {}
      set ready 1
      foreach input $inputs {
        lassign $input in reference
        set key $reference
        if {![dict exists $nets $key]} {
          set ready 0
          break
        }
        lappend values $in [dict get $nets $key]
      }
      if {$ready} {
        dict set nets [list new $net] [cell_value $cell $values]
      } else {
        lappend next $gate
      }
    }
    if {[llength $next] == [llength $pending]} {
      fail "gates [lmap g $next {lindex $g 0}] read a net that nothing drives"
    }
    set pending $next
  }
  return $nets
}

# The inputs of a group of gates that none of them drives
proc leaves_of {gates} {
  set driven {}
  foreach gate $gates {
    lappend driven [list new [lindex $gate 3]]
  }
  set leaves {}
  foreach gate $gates {
    foreach input [lindex $gate 4] {
      set reference [lindex $input 1]
      if {$reference ni $driven && $reference ni $leaves} {
        lappend leaves $reference
      }
    }
  }
  return $leaves
}

# Each alias: follow the routed netlist from its pin back through buffers and inverters to the reference's pin
set alias_of [dict create]
if {[llength $aliases] || [llength $expand] || [llength $beside]} {
  set file [open $routed_file]
  set netlist [read $file]
  close $file
  set cells [dict create]
  set drivers [dict create]
  foreach {all cell name body} [regexp -all -inline {\n\s*(sg13g2_\w+)\s+(\S+)\s*\(([^;]*)\);} $netlist] {
    set pins [dict create]
    foreach {all pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $body] {
      dict set pins $pin $net
    }
    dict set cells $name [list $cell $pins]
    foreach out {X Y Q} {
      if {[dict exists $pins $out]} {
        dict set drivers [dict get $pins $out] [list $name $out]
      }
    }
  }
  foreach alias $aliases {
    lassign $alias from to
    set from [lrange $from 0 end]
    set to [lrange $to 0 end]
    lassign $from kind name pin
    set inversions 0
    set chain {}
    while {[list pin $name $pin] ne $to} {
      if {![dict exists $cells $name] || [llength $chain] > 6} {
        fail "alias $from: no chain of buffers and inverters in $routed_file leads to $to"
      }
      lassign [dict get $cells $name] cell pins
      if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} $cell all type]} {
        fail "alias $from: $name is a $cell, not a buffer or an inverter, on the way to $to"
      }
      if {$type eq "inv"} {
        incr inversions
      }
      lappend chain $name
      set net [dict get $pins A]
      if {![dict exists $drivers $net]} {
        fail "alias $from: nothing in $routed_file drives $net"
      }
      lassign [dict get $drivers $net] name pin
    }
    if {$inversions % 2} {
      fail "alias $from: $to reaches it inverted, through $chain"
    }
    dict set alias_of $from $to
    lappend log "restructure: $from carries $to through [join $chain {, }]"
  }
}
# Each expanded gate: its output pin as a reference, with its cell and the references of what drives its inputs
set expansion [dict create]
foreach name $expand {
  if {![dict exists $cells $name]} {
    fail "expand: $routed_file has no gate $name"
  }
  lassign [dict get $cells $name] cell pins
  set out {}
  set inputs {}
  dict for {pin net} $pins {
    if {$pin in {X Y}} {
      set out $pin
    } elseif {[regexp {^(A|B|C|D|A1|A2|B1|B2|C1|A_N|B_N)$} $pin]} {
      if {![dict exists $drivers $net]} {
        fail "expand: nothing in $routed_file drives $net, input $pin of $name"
      }
      lassign [dict get $drivers $net] driver driver_pin
      lappend inputs [list $pin [list pin $driver $driver_pin]]
    } else {
      fail "expand: $name is a $cell, whose pin $pin is not a gate's"
    }
  }
  if {$out eq {} || ![llength $inputs]} {
    fail "expand: $name is a $cell, not a gate with inputs and one output"
  }
  # Fails here if the cell's function is not known
  cell_value $cell [concat {*}[lmap input $inputs {list [lindex $input 0] 0}]]
  dict set expansion [list pin $name $out] [list $cell $inputs]
  lappend log "restructure: $name ($cell) may be read through its inputs\
    [join [lmap input $inputs {lrange [lindex $input 1] 1 2}] {, }]"
}

# The inputs of the comparison that stand for a reference: its expanded gates' inputs, or itself
proc expanded_leaves {reference} {
  if {![dict exists $::expansion $reference]} {
    return [list $reference]
  }
  set leaves {}
  foreach input [lindex [dict get $::expansion $reference] 1] {
    foreach leaf [expanded_leaves [lindex $input 1]] {
      if {$leaf ni $leaves} {
        lappend leaves $leaf
      }
    }
  }
  return $leaves
}

# The expanded gates' outputs, from the values of the comparison's inputs
proc with_expansion {values} {
  set pending [dict keys $::expansion]
  while {[llength $pending]} {
    set next {}
    foreach reference $pending {
      lassign [dict get $::expansion $reference] cell inputs
      set ready 1
      set pins {}
      foreach input $inputs {
        lassign $input pin from
        if {![dict exists $values $from]} {
          set ready 0
          break
        }
        lappend pins $pin [dict get $values $from]
      }
      if {$ready} {
        dict set values $reference [cell_value $cell $pins]
      } else {
        lappend next $reference
      }
    }
    if {[llength $next] == [llength $pending]} {
      break
    }
    set pending $next
  }
  return $values
}

proc unalias {reference} {
  if {[dict exists $::alias_of $reference]} {
    return [dict get $::alias_of $reference]
  }
  return $reference
}

foreach rewrite $rewrites {
  lassign $rewrite output remove new moves
  set new [canonical_gates $new]
  set old_gates {}
  set kept {}
  foreach gate $eco_gates {
    if {[lindex $gate 0] in $remove} {
      lappend old_gates $gate
    } else {
      lappend kept $gate
    }
  }
  if {[llength $old_gates] != [llength $remove]} {
    fail "$output: the patch lacks some of the gates $remove"
  }
  if {[lindex $new end 3] ne $output} {
    fail "$output: the last new gate drives [lindex $new end 3]"
  }
  # The removed gates' outputs, other than the kept one, have no reader outside them
  foreach gate $old_gates {
    set net [lindex $gate 3]
    if {$net eq $output} {
      continue
    }
    foreach other $kept {
      foreach input [lindex $other 4] {
        if {[lindex $input 1] eq [list new $net]} {
          fail "$output: $net of [lindex $gate 0] is also read by [lindex $other 0]"
        }
      }
    }
    foreach endpoint $eco_endpoints {
      if {[lindex $endpoint 2] eq [list new $net]} {
        fail "$output: $net of [lindex $gate 0] also drives [lindex $endpoint 0]/[lindex $endpoint 1]"
      }
    }
  }
  if {$output ni [lmap g $old_gates {lindex $g 3}]} {
    fail "$output: no removed gate drives it"
  }
  # Same inputs, and the same function over all of their values
  set old_leaves [leaves_of $old_gates]
  set new_leaves [leaves_of $new]
  # The comparison's inputs: the old form's, with each expanded gate's output replaced by its inputs
  set compared {}
  set readable $old_leaves
  foreach leaf $old_leaves {
    foreach input [expanded_leaves $leaf] {
      if {$input ni $compared} {
        lappend compared $input
      }
    }
  }
  set reached $old_leaves
  while {[llength $reached]} {
    set next {}
    foreach reference $reached {
      if {[dict exists $expansion $reference]} {
        foreach input [lindex [dict get $expansion $reference] 1] {
          if {[lindex $input 1] ni $readable} {
            lappend readable [lindex $input 1]
            lappend next [lindex $input 1]
          }
        }
      }
    }
    set reached $next
  }
  foreach leaf $new_leaves {
    if {[unalias $leaf] ni $readable} {
      fail "$output: the new form reads $leaf, which the old one does not"
    }
  }
  set count [llength $compared]
  if {$count > 16} {
    fail "$output: $count inputs are too many to compare"
  }
  for {set row 0} {$row < (1 << $count)} {incr row} {
    set leaves {}
    set bit 0
    foreach leaf $compared {
      dict set leaves $leaf [expr {($row >> $bit) & 1}]
      incr bit
    }
    set leaves [with_expansion $leaves]
    set old_value [dict get [evaluate $old_gates $leaves] [list new $output]]
    set new_leaves_values $leaves
    dict for {from to} $alias_of {
      if {[dict exists $leaves $to]} {
        dict set new_leaves_values $from [dict get $leaves $to]
      }
    }
    set new_nets [evaluate $new $new_leaves_values]
    if {$old_value != [dict get $new_nets [list new $output]]} {
      fail "$output: the forms differ at inputs $leaves"
    }
    foreach move $moves {
      set reference [lrange [lindex $move 2] 0 end]
      if {![dict exists $new_nets $reference]} {
        fail "$output: the move [lrange $move 0 1] takes $reference, which no new gate drives"
      }
      if {$old_value != [dict get $new_nets $reference]} {
        fail "$output: [lrange $move 0 1] would read $reference, which differs from $output at inputs $leaves"
      }
    }
  }
  set eco_gates [concat $kept $new]
  # Move the readers that the rewrite names onto their new nets
  foreach move $moves {
    lassign $move name pin reference
    set reference [lrange $reference 0 end]
    set found 0
    set eco_endpoints [lmap endpoint $eco_endpoints {
      if {[lindex $endpoint 0] eq $name && [lindex $endpoint 1] eq $pin} {
        if {[lindex $endpoint 2] ne [list new $output]} {
          fail "$output: $name/$pin reads [lindex $endpoint 2], not $output"
        }
        incr found
        list $name $pin $reference
      } else {
        set endpoint
      }
    }]
    set eco_gates [lmap gate $eco_gates {
      if {[lindex $gate 0] eq $name} {
        set inputs [lmap input [lindex $gate 4] {
          if {[lindex $input 0] eq $pin} {
            if {[lindex $input 1] ne [list new $output]} {
              fail "$output: $name/$pin reads [lindex $input 1], not $output"
            }
            incr found
            list $pin $reference
          } else {
            set input
          }
        }]
        lreplace $gate 4 4 $inputs
      } else {
        set gate
      }
    }]
    if {$found != 1} {
      fail "$output: the move $name/$pin names no reader of $output"
    }
  }
  lappend log "restructure: $output: [llength $old_gates] gates replaced by [llength $new], [llength $moves]\
    readers moved, equal on all [expr {1 << $count}] values of $count inputs"
}

# Each gate to stand beside a routed gate reads that gate's output
foreach pair $beside {
  lassign $pair gate_name routed_name
  if {![dict exists $cells $routed_name]} {
    fail "beside: $routed_file has no gate $routed_name"
  }
  set found 0
  foreach gate $eco_gates {
    if {[lindex $gate 0] ne $gate_name} {
      continue
    }
    incr found
    set reads 0
    foreach input [lindex $gate 4] {
      set reference [lindex $input 1]
      if {[lindex $reference 0] eq "pin" && [lindex $reference 1] eq $routed_name} {
        set reads 1
      }
    }
    if {!$reads} {
      fail "beside: $gate_name reads no output of $routed_name"
    }
  }
  if {$found != 1} {
    fail "beside: the patch has no gate $gate_name"
  }
  lappend log "restructure: $gate_name stands beside $routed_name, whose output it reads, and keeps its cell"
}

set out [open $out_file w]
puts $out "# Generated by eco/restructure.tcl from\n#   patch    $patch_file\n#   routed   $routed_file\n#   rewrites $rewrites_file"
puts $out "# Each gate: name in the changed netlist, cell, output pin and net, and its inputs."
puts $out "set eco_gates \{"
foreach gate $eco_gates {
  puts $out "  [list $gate]"
}
puts $out "\}"
puts $out "# Each pin that the patch moves, of a register, macro or gate, and what now drives it."
puts $out "set eco_endpoints \{"
foreach endpoint $eco_endpoints {
  puts $out "  [list $endpoint]"
}
puts $out "\}"
puts $out "# Each gate that stands beside a routed gate whose output it reads, and keeps its cell."
puts $out "set eco_beside [list $beside]"
close $out
foreach line $log {
  puts $line
}
