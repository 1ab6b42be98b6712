# Timing repair of an ECO in laypnr

# Options of laypnr's repair_timing beyond OpenROAD's, for the repair of a routed layout: keep the form of the patch's
# logic, which the ECO stage rewrites for its inputs' arrival times ahead of the repair (-skip_pin_swap also keeps
# laypnr from rebuilding cones of logic), and never place the die again. Old gates stay as they are by their
# don't-touch marks.
set eco_repair_options {-skip_pin_swap -skip_placing_again}

# Let the repair spend area on the patched cone until it reaches the ECO's setup target: by default it stops where a
# step gains less slack than it costs in area, short of that target
set_opt_config -area_per_period 20

# Repair of the routed patch on extracted wires, in rounds that each route and extract again and are taken back if
# they lose. Late long nets stay on their layers, since moving them would reroute old nets too.
proc eco_repair_routed {setup_margin hold_margin rounds} {
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin -skip_layers \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -repair_args $::eco_repair_options \
    -route_args [list -bottom_routing_layer $::MIN_ROUTING_LAYER -top_routing_layer $::MAX_ROUTING_LAYER]
}
