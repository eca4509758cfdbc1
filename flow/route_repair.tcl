# ---------------------------------------------------------------
# route_repair.tcl : timing repair on the routed, extracted design
# ---------------------------------------------------------------
# Repairs after the tree and at global route aim at estimated wires;
# the extracted ones cost the lane feedback paths up to 0.24 ns more.
# The router's own repair extracts, repairs setup and hold, routes the
# changed nets again and undoes rounds that lose.
# The flow drops the repair margins from the routing stage, so they
# come under names of their own.
repair_routed_timing \
    -setup_margin $::env(ROUTE_SETUP_MARGIN) \
    -hold_margin  $::env(ROUTE_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]

# The route check reads the router's markers of the repaired layout.
detailed_route {*}$::all_args
