# Keeps the nets of long_nets to long_net_layers, for estimates and routing alike
set_net_routing -layers $long_net_layers [get_nets $long_nets]
