# ---------------------------------------------------------------
# final_drc.tcl : router design rules on the final database
# ---------------------------------------------------------------
# The route check reads the markers of the database that the flow
# keeps, checked again here, so that no report of a routing pass that
# was later taken back can stand in for them. Pairs of fixed shapes
# (macros, power grid) are left to the sign-off deck, as the router
# leaves them.

read_db $::env(FINAL_ODB)
drt::check_drc -output_file $::env(FINAL_DRC) -fixed_pairs off
if {![file exists $::env(FINAL_DRC)]} {
    error "final_drc: no report written to $::env(FINAL_DRC)"
}
