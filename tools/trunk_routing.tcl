# Trunk layers in laypnr

# laypnr applies set_routing_layers -clock as a preference, and left some gated trunk nets wholly on Metal2 and
# Metal3 at the default width. set_net_routing holds each trunk net to the trunk layers, pin entries aside.
set_net_routing -layers [join $TRUNK_LAYERS -] [lmap net [trunk_nets] {$net getName}]
