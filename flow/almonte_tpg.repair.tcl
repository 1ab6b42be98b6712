# Top repair of the scan nets and of shift mode

# Add shift mode beside the functional one, at both corners. The shift constraints are read again once their
# scenes exist, so that their port budgets count from the tree's arrivals there. Naming the first mode drops its
# constraints, which are read again.
set shift_sdc [file join [file dirname $::env(SDC_FILE)] $DESIGN.shift.sdc]
set_mode func
read_constraints
read_sdc -mode shift $shift_sdc
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc -mode shift $shift_sdc
set_mode func
set scenes {slow fast shift_slow shift_fast}

# Repair hold at the outputs in shift mode against a later clock. Seen flat, with the partitions' registers in
# view, the scan clock's mean arrival lies among those registers, later than the top's own mean, so outputs that met
# hold here missed it in the flat view by up to 0.125 ns at the fast corner.
if {[info exists SHIFT_OUTPUT_HOLD_MARGIN]} {
  set_mode shift
  set_output_delay {*}[at_mean_arrival scan_clk] -min [expr {-$SHIFT_OUTPUT_HOLD_MARGIN}] \
    [get_ports -filter "direction == output" $SHIFT_OUTPUT_HOLD_PORTS]
  set_mode func
}

# Report the worst slack of each scene
proc report_scenes {scenes label} {
  foreach scene $scenes {
    puts [format "modes: %-10s setup %.3f hold %.3f, %s" $scene [sta::worst_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene] $label]
  }
}

# Repair slew and load with the scan enable and test mode free. The timer gives a net under case analysis no
# slew, so repair leaves it alone, but sign-off times it in every mode. The margins cover sign-off's slow
# extraction, whose capacitance is 12% over the rules that the flow reads, and the detours of detailed routing.
# The wires are estimated from the placement, also after global routing: there a net that an earlier repair
# made has no route yet and counted as no wire, which left a buffer driving 2 mm of scan enable.
proc repair_case_nets {} {
  set case_ports [get_ports {scan_en test_mode}]
  unset_case_analysis $case_ports
  estimate_parasitics -placement
  repair_design -case_ports -slew_margin $::CASE_SLEW_MARGIN -cap_margin $::CASE_CAP_MARGIN
  set_case_analysis 0 $case_ports
  estimate_parasitics {*}$::repair_wires
}

# Repair setup, then slew again, since setup repair takes out buffers, then hold in both modes, and setup once
# more for what the hold and slew repairs cost
estimate_parasitics {*}$repair_wires
report_scenes $scenes "as the level's repair left them"
repair_case_nets
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_case_nets
repair_timing -hold -hold_margin $HOLD_MARGIN
repair_timing -setup -setup_margin $SETUP_MARGIN

# Repair slew once more, since the last setup repair rebuffers long wires: one of its inverters, left driving
# 1.4 mm of the south ring, read 1.216 ns at sign-off against the limit of 1.2
repair_case_nets

# Repair hold once more, since the setup repair at its larger margin takes hold slack back: shift mode at the fast
# corner fell to +0.036 ns at sign-off without this pass
repair_timing -hold -hold_margin $HOLD_MARGIN
estimate_parasitics {*}$repair_wires
report_scenes $scenes repaired

# Keep the AXI clock multiplexer within the fanout limit of 8. The tree builder may hang every leaf buffer of the
# AXI clock's small tree on it (15 in one layout). The split comes last, after global routing's repairs, so that it
# changes no other cell; the delay stage nearest the multiplexer comes out for the stage added behind it.
if {$repair_wires eq "-global_routing"} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match $AXI_CLOCK_MUX [$inst getName]] && [$inst findITerm A0] ne "NULL"} {
      set axi_mux $inst
    }
  }
  set root [[$axi_mux findITerm X] getNet]
  set places {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend places [list [$iterm getName] $x $y]
    }
  }
  set count [llength $places]
  if {$count > $CTS_CLUSTER_SIZE} {
    # Take out the delay stage that drives the multiplexer
    set delay_net [[$axi_mux findITerm A0] getNet]
    set delay [[$delay_net getFirstOutput] getInst]
    if {![string match *_delay* [$delay getName]]} {
      error "repair: [$delay getName] drives the AXI clock multiplexer, not a delay stage"
    }
    set feed [[$delay findITerm A] getNet]
    set removed [$delay getName]
    unset_dont_touch [$delay getName]
    unset_dont_touch [$axi_mux getName]
    [$axi_mux findITerm A0] disconnect
    [$axi_mux findITerm A0] connect $feed
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $delay_net

    # Drive the branches in runs of neighbours along the strip
    set places [lsort -integer -index 1 $places]
    set runs [expr {($count + $CTS_CLUSTER_SIZE - 1) / $CTS_CLUSTER_SIZE}]
    set size [expr {($count + $runs - 1) / $runs}]
    set dbu [$block getDbUnitsPerMicron]
    set name [$axi_mux getName]_split
    for {set first 0} {$first < $count} {incr first $size} {
      set run [lrange $places $first [expr {$first + $size - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap place $run {lindex $place 1}]] / double([llength $run]) / $dbu}]
      set y [expr {[tcl::mathop::+ {*}[lmap place $run {lindex $place 2}]] / double([llength $run]) / $dbu}]
      set buffer [insert_buffer -buffer_cell $TRUNK_BUFFER -load_pins [get_pins [lmap place $run {lindex $place 0}]] \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net]
      if {[catch {$buffer getName} buffer_name]} {
        set buffer_name [get_full_name $buffer]
      }
      set_dont_touch $buffer_name
    }
    set_dont_touch [$axi_mux getName]
    estimate_parasitics {*}$repair_wires
    puts "repair: [$axi_mux getName] drove $count branches, now $runs buffers of $size at most; $removed taken out"
    report_scenes $scenes "with the AXI clock's root split"
  }
}
