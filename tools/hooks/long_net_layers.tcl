# Keeps the nets in $long on the layers that ENGINE_LONG_NET_LAYERS names.
set_net_routing -layers $::env(ENGINE_LONG_NET_LAYERS) [get_nets $long]
