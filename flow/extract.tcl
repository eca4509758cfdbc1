# ---------------------------------------------------------------
# extract.tcl : routed parasitics of a DEF by the kit's rules
# ---------------------------------------------------------------
# Runs in OpenROAD, whose extraction sign-off uses. The router's own
# extraction read run 012's lane loops about 40 ps slower.

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(ROUTED_DEF)

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ROUTED_SPEF)
