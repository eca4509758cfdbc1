# ---------------------------------------------------------------
# pdn.tcl : power grid of scppm_dec
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------
# The TopMetal1 straps are the block's supply pins. TopMetal2 is
# left to the chip grid, which lands on these straps.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width 4.0 -pitch 50.4 -offset 12.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ---------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------
# VDD!, VDDARRAY! and VSS! run upright on Metal4 across each macro.
# Metal5 straps cross them and rise to the TopMetal1 straps.
define_pdn_grid -macro -name sram -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe  -grid sram -layer Metal5 -width 2.0 -pitch 15.12 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
