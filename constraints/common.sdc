# ---------------------------------------------------------------
# common.sdc : clocks, ports and exceptions of every mode
# ---------------------------------------------------------------
# The mode file sets mode, core_period, fabric_period and scan_test
# before it sources this file.

# ---------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------
create_clock -name core_clk -period $core_period   [get_ports core_clk]
create_clock -name ahb_hclk -period $fabric_period [get_ports ahb_hclk]

set_clock_uncertainty -setup 0.23 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.60 [get_clocks ahb_hclk]
set_clock_uncertainty -hold  0.60 [get_clocks ahb_hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# ---------------------------------------------------------------
# Test mode
# ---------------------------------------------------------------
# scan_en is held low in func and capture, which time the functional
# paths through the scan flops and clock gates. Shift leaves it free,
# so that its own paths to every SCE pin are timed against its budget
# along with the shift paths.
if {$mode ne "shift"} { set_case_analysis 0 [get_ports scan_en] }
# scan_mode is static in every mode and selects the reset bypass.
set_case_analysis $scan_test [get_ports scan_mode]

# ---------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ---------------------------------------------------------------
# Port groups
# ---------------------------------------------------------------
set slot_inputs    [get_ports {slot_valid slot_data[*] slot_last}]
set slot_outputs   [get_ports slot_ready]
set dec_inputs     [get_ports dec_ready]
set dec_outputs    [get_ports {dec_valid dec_data[*] dec_last}]
set ahb_inputs     [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs    [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp ahb_irq}]
set scan_inputs    [get_ports {scan_in[*] scan_en}]
set scan_outputs   [get_ports {scan_out[*]}]

# ---------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival ahb_hclk]

# slot stream
set_input_delay  {*}$core_outside -max 3.5 $slot_inputs
set_input_delay  {*}$core_outside -min 0.0 $slot_inputs
set_output_delay {*}$core_outside -max 3.5 $slot_outputs
set_output_delay {*}$core_outside -min 0.0 $slot_outputs

# decoded stream
set_input_delay  {*}$core_outside -max 3.1 $dec_inputs
set_input_delay  {*}$core_outside -min 0.0 $dec_inputs
set_output_delay {*}$core_outside -max 3.1 $dec_outputs
set_output_delay {*}$core_outside -min 0.0 $dec_outputs

# AHB-Lite, ahb_hresetn included
set_input_delay  {*}$fabric_outside -max 10.0 $ahb_inputs
set_input_delay  {*}$fabric_outside -min 0.0  $ahb_inputs
set_output_delay {*}$fabric_outside -max 10.0 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0.0  $ahb_outputs

# scan
set_input_delay  {*}$core_outside -max 10.0 $scan_inputs
set_input_delay  {*}$core_outside -min 0.0  $scan_inputs
set_output_delay {*}$core_outside -max 10.0 $scan_outputs
set_output_delay {*}$core_outside -min 0.0  $scan_outputs

# ---------------------------------------------------------------
# Asynchronous reset
# ---------------------------------------------------------------
# core_rst_n asserts asynchronously and is released through the two
# synchronizer stages (or drives the registers in test mode), so it
# gets a bound of one core period instead of a clocked budget.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# Hold on core_rst_n is left to the synchronizer, as its edge is
# unrelated to core_clk.
set_false_path -hold -from [get_ports core_rst_n]

# ---------------------------------------------------------------
# Mode exceptions
# ---------------------------------------------------------------
if {$mode ne "shift"} {
    # The two clocks are asynchronous outside shift. Every crossing is
    # a held word or a synchronizer first stage, so its data path is
    # bounded by one core period, well inside the two-stage handshake.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
    # Same bound from the fabric side into the core.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
    # Hold across the crossings has no meaning between unrelated edges.
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
    # Same for the other direction.
    set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks core_clk]

    # scan_in reaches only the scan data pins at the chain heads, which
    # capture nothing while scan_en is low, and a head may lie in either
    # clock domain. One fabric period bounds these paths in place of the
    # clocked check, so that a head in the other domain is still a
    # bounded crossing. Hold stays checked.
    set_max_delay $fabric_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
    # scan_out carries the chain tails, which the tester reads only in
    # shift mode; the same bound applies.
    set_max_delay $fabric_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
    # ahb_hresetn reaches core_clk registers only at the asynchronous
    # resets of the configuration link's reset synchronizer (or of the
    # link itself through the bypass in test mode), whose release two core
    # edges later needs no budget. Its 10 ns input delay exceeds the
    # crossings' core period, so one fabric period bounds it instead.
    set_max_delay $fabric_period -ignore_clock_latency -from [get_ports ahb_hresetn] -to [get_clocks core_clk]
}
