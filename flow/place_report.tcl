# ---------------------------------------------------------------
# place_report.tcl : slow-corner timing of the placed design
# ---------------------------------------------------------------
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db  $::env(PLACED_ODB)
read_sdc $::env(SCPPM_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ---------------------------------------------------------------
# Summary
# ---------------------------------------------------------------
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_wns -digits 3

puts "worst setup paths: slack start end"
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    puts [format "  %8.3f  %-60s %s" [get_property $path slack] \
              [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_def $::env(PLACED_DEF)
