# trunk layers
set_net_routing -layers $::trunk_layers [get_nets $::trunk_nets]
