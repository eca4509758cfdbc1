# ---------------------------------------------------------------
# global_route.tcl : layer capacities for global routing
# ---------------------------------------------------------------
# The placement steers by fastroute.tcl, which holds back most of
# Metal2 and Metal3. Global routing gets nearly the whole capacity,
# since with those values 2,281 gcell edges overflowed, most of them
# on Metal2, and lower values left only the pin edge of LLR 0 over.
set_global_routing_layer_adjustment Metal2    0.15
set_global_routing_layer_adjustment Metal3    0.10
set_global_routing_layer_adjustment Metal4    0.00
set_global_routing_layer_adjustment Metal5    0.00
set_global_routing_layer_adjustment TopMetal1 0.00
