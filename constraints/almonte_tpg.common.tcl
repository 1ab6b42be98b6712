# Top settings of every mode

# Set the clock uncertainty
set_clock_uncertainty -setup 0.256 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Apply aging derates and transition limits
source [file join [file dirname [info script]] long_life.tcl]

# Drive and load the ports
# Leave the drivers out when the flow writes timing views, so that no driver's delay is counted into an arc.
if {![info exists ::sdc_for_views] || !$::sdc_for_views} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Propagate clocks after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Load the mean clock arrival helper
source /opt/signoff/sdc.tcl
