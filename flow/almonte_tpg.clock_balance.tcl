# Top clock balance

# A partition's registers take the clock about 1.1 ns after its clock pin at the slow corner, as its timing view
# gives it, while the top's taps reach their registers up to 1.6 ns earlier, so a flat view of the block saw the
# port registers clocked 0.85 ns before the mean of all registers. Each top tap, and the AXI clock's root, gets a
# chain of buffers, one at a time, until its registers reach the partitions' mean arrival at the slow corner;
# buffers scale alike at every corner.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Register clock pins below a net, through buffers and inverters
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[regexp {_(buf|inv)_} [$master getName]]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend nets [$other getNet]
          }
        }
      } else {
        lappend sinks [get_pins [$iterm getName]]
      }
    }
  }
  return $sinks
}

# Mean arrival of the clock's rising edge at these pins, midway between early and late
proc mean_arrival {pins clock scene} {
  set total 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.e]+):(\[-0-9.e]+)" $text -> early late]} {
      set total [expr {$total + ($early + $late) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    error "clock balance: no arrival of $clock at [llength $pins] pins"
  }
  expr {$total / $count}
}

# Put the loads of a driver behind new buffers, in runs of neighbours no longer than the fanout limit, and
# return the buffers; the tree builder leaves some taps with twice that many branches
proc drive_loads {driver limit master name} {
  set places {}
  foreach iterm [[[$driver findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend places [list [$iterm getName] $x $y]
    }
  }
  set xs [lmap place $places {lindex $place 1}]
  set ys [lmap place $places {lindex $place 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set places [lsort -integer -index [expr {$wide ? 1 : 2}] $places]
  set count [llength $places]
  set runs [expr {($count + $limit - 1) / $limit}]
  set size [expr {($count + $runs - 1) / $runs}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set buffers {}
  for {set first 0} {$first < $count} {incr first $size} {
    set run [lrange $places $first [expr {$first + $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap place $run {lindex $place 1}]] / double([llength $run]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap place $run {lindex $place 2}]] / double([llength $run]) / $dbu}]
    set pins [get_pins [lmap place $run {lindex $place 0}]]
    lappend buffers [insert_buffer -buffer_cell $master -load_pins $pins -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net]
  }
  return $buffers
}

# Clock tree delay inside a block from its clock pin, midway between the shortest and longest, as the block's
# timing view gives it for the slew at the pin
proc internal_latency {lib_file pin_name slew} {
  set text [read [set channel [open $lib_file]]]
  close $channel
  set start [string first "pin (\"$pin_name\")" $text]
  if {$start < 0} {
    set start [string first "pin(\"$pin_name\")" $text]
  }
  if {$start < 0} {
    error "clock balance: no pin $pin_name in $lib_file"
  }
  set delays {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind;" $text $start]
    if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $text -> template values]} {
      error "clock balance: no $kind table at pin $pin_name in $lib_file"
    }
    set pattern [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]+)"\)} $template]
    if {![regexp $pattern $text -> index]} {
      error "clock balance: no template $template in $lib_file"
    }
    set index [split [string map {" " ""} $index] ,]
    set values [split [string map {" " ""} $values] ,]
    # Interpolate in the slew, within the table
    set position 0
    while {$position < [llength $index] - 2 && $slew > [lindex $index [expr {$position + 1}]]} {
      incr position
    }
    lassign [lrange $index $position [expr {$position + 1}]] slew0 slew1
    lassign [lrange $values $position [expr {$position + 1}]] delay0 delay1
    set share [expr {min(1.0, max(0.0, ($slew - $slew0) / ($slew1 - $slew0)))}]
    lappend delays [expr {$delay0 + $share * ($delay1 - $delay0)}]
  }
  expr {([lindex $delays 0] + [lindex $delays 1]) / 2}
}

# Aim at the partitions' mean register arrival: the arrival at each clock pin and the delay behind it
estimate_parasitics -placement
set partition_lib ""
foreach lib $::env([string toupper $BALANCE_SCENE]_LIB_FILES) {
  if {[string match ${PARTITION_MASTER}_* [file tail $lib]]} {
    set partition_lib $lib
  }
}
if {$partition_lib eq ""} {
  error "clock balance: no timing view of $PARTITION_MASTER at the $BALANCE_SCENE corner"
}
set total 0.0
set partitions [instances_of $PARTITION_MASTER]
foreach partition $partitions {
  set pin [get_pins [$partition getName]/clk]
  set at_pin [mean_arrival [list $pin] core_clk $BALANCE_SCENE]
  set slew [get_property $pin slew_max]
  set inside [internal_latency $partition_lib clk $slew]
  puts [format "clock balance: %s clock pin at %.3f ns, slew %.3f ns, registers %.3f ns later" \
    [$partition getName] $at_pin $slew $inside]
  set total [expr {$total + $at_pin + $inside}]
}
set target [expr {$total / [llength $partitions]}]
puts [format "clock balance: partition registers at %.3f ns" $target]

# Taps of the core clock, then the AXI clock's multiplexer, whose registers meet the core clock's at the crossings.
# The multiplexer's stages go ahead of its functional input: behind it they delayed the scan clock too, which
# reaches the multiplexer late over its long wire from the south edge, and the AXI registers missed the shift
# mode's port skew by 0.22 ns.
set roots [lmap name $BALANCE_TAPS {list $name core_clk X}]
foreach inst [$block getInsts] {
  if {[string match $AXI_CLOCK_MUX [$inst getName]]} {
    lappend roots [list [$inst getName] axi_clk A0]
  }
}

foreach root $roots {
  lassign $root tap_name clock delayed_pin
  set tap [$block findInst $tap_name]
  set tap_net [[$tap findITerm X] getNet]
  set sinks [clock_sinks $tap_net]
  set arrival [mean_arrival $sinks $clock $BALANCE_SCENE]
  set before $arrival
  lassign [$tap getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set added 0
  set step 0.0
  unset_dont_touch $tap_name
  # Add a stage right behind the tap, or right ahead of the multiplexer, while it brings the registers nearer the
  # target; behind a tap the first one added stays nearest the loads
  while {$added < $BALANCE_MAX_STAGES && $target - $arrival > $step / 2} {
    if {$delayed_pin ne "X"} {
      set buffers [list [insert_buffer -buffer_cell $BALANCE_BUFFER -load_pins [get_pins $tap_name/$delayed_pin] \
        -location $location -buffer_name ${tap_name}_delay -net_name ${tap_name}_delay_net]]
    } elseif {$added == 0} {
      set buffers [drive_loads $tap $CTS_CLUSTER_SIZE $TRUNK_BUFFER ${tap_name}_delay]
      set split [expr {[llength $buffers] > 1}]
    } else {
      # The stage that drives split runs drives their wires too
      set master [expr {$added == 1 && $split ? $TRUNK_BUFFER : $BALANCE_BUFFER}]
      set buffers [list [insert_buffer -buffer_cell $master -net [[[$tap findITerm X] getNet] getName] \
        -location $location -buffer_name ${tap_name}_delay -net_name ${tap_name}_delay_net]]
    }
    foreach buffer $buffers {
      if {[catch {$buffer getName} buffer_name]} {
        set buffer_name [get_full_name $buffer]
      }
      set_dont_touch $buffer_name
    }
    incr added
    estimate_parasitics -placement
    set next [mean_arrival $sinks $clock $BALANCE_SCENE]
    set step [expr {$next - $arrival}]
    set arrival $next
  }
  set_dont_touch $tap_name
  puts [format "clock balance: %-22s %4d registers %.3f to %.3f ns with %d buffers" $tap_name [llength $sinks] \
    $before $arrival $added]
}
