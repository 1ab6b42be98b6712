# Top clock balance

# The strip's tree is four levels deeper than the short trees of the rings and channels, so the pass-through,
# lane and exchange registers fenced there took the clock up to 1 ns before the strip, and port budgets count
# from the mean of all registers. Each of those taps gets a chain of buffers, one at a time, until its registers
# reach the strip's mean arrival at the slow corner; buffers scale alike at every corner.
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

estimate_parasitics -placement
set strip_sinks [clock_sinks [$block findNet clock_tap_strip_net]]
set target [mean_arrival $strip_sinks core_clk $BALANCE_SCENE]
puts [format "clock balance: strip %d registers at %.3f ns" [llength $strip_sinks] $target]

foreach tap_name $BALANCE_TAPS {
  set tap [$block findInst $tap_name]
  set tap_net [[$tap findITerm X] getNet]
  set sinks [clock_sinks $tap_net]
  set arrival [mean_arrival $sinks core_clk $BALANCE_SCENE]
  set before $arrival
  lassign [$tap getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set added 0
  set step 0.0
  unset_dont_touch $tap_name
  # Add a stage right behind the tap while it brings the registers nearer the target; the first one added
  # stays nearest the loads
  while {$added < $BALANCE_MAX_STAGES && $target - $arrival > $step / 2} {
    if {$added == 0} {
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
    set next [mean_arrival $sinks core_clk $BALANCE_SCENE]
    set step [expr {$next - $arrival}]
    set arrival $next
  }
  set_dont_touch $tap_name
  puts [format "clock balance: %-22s %4d registers %.3f to %.3f ns with %d buffers" $tap_name [llength $sinks] \
    $before $arrival $added]
}
