# ---------------------------------------------------------------
# scppm_dec.toml : sign-off configuration of scppm_dec
# ---------------------------------------------------------------
include  = ["signoff/scppm_dec.limits.toml", "signoff/power_sources.toml"]
design   = "design.json"
# The layout has about 600,000 instances with fill, so every tool gets
# twice its time.
patience = 2

# The flow's build folder, which -D flow=FOLDER moves
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/scppm_dec.v"
def   = "$flow/results/ihp-sg13g2/scppm_dec/base/6_final.def"
gds   = "$flow/results/ihp-sg13g2/scppm_dec/base/6_final.gds"

# ---------------------------------------------------------------
# Modes
# ---------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ---------------------------------------------------------------
# Macros
# ---------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ---------------------------------------------------------------
# Scan
# ---------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "the flops become scan flops after the floorplan and are stitched after global placement"

[[timing.port]]
name      = ["scan_in*", "scan_out*", "scan_en"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Shift exercises only the scan ports. The others keep their
# functional budgets against the 40 ns clock, so that every port
# stays constrained.
[[timing.port]]
name      = ["slot_*"]
modes     = ["shift"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name      = ["dec_*"]
modes     = ["shift"]
input_ns  = [0.0, 3.1]
output_ns = [0.0, 3.1]

[[timing.port]]
name      = ["ahb_*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ---------------------------------------------------------------
# Allowed structures
# ---------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "the lockup latch where a scan chain passes from the fabric registers to the core registers, transparent while the launching clock is low"

[[allow]]
what   = "constant_output"
names  = ["ahb_hreadyout", "ahb_hresp"]
reason = "the register file has no wait states and answers OKAY, so HREADYOUT is always 1 and HRESP always 0, as the port table states"

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]", "ahb_hwdata[13]",
          "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]",
          "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]",
          "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the registers are words at word addresses with fields in write data bits 12 to 0 (bits 12 to 8 only in MBIST_CTRL); the transfer size and the sequential bit of HTRANS change nothing"

# ---------------------------------------------------------------
# Clock domain crossings
# ---------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_ahb_regs.u_config_sender.req", "u_regs.u_config_receiver.ack",
          "u_regs.u_status_sender.req", "u_regs.u_ahb_regs.u_status_receiver.ack"]
reason = "request and acknowledge of the four-phase handshakes that carry the configuration and status words"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.core_alive", "u_regs.u_ahb_regs.fabric_alive"]
reason = "each domain's alive flag, set once its reset is released, tells the other domain that the held words on its side are valid"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_ahb_regs.u_config_sender.held", "u_regs.u_status_sender.held"]
reason = "each held word stays unchanged from its request until the acknowledge returns, and the receiver loads it on the synchronised request"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "the core reset is asserted asynchronously and released through the two-stage reset synchroniser"

[[crossing]]
scheme = "reset"
from   = ["ahb_hresetn"]
to     = ["u_regs.u_config_link_reset.u_release.first_stage", "u_regs.u_config_link_reset.u_release.second_stage"]
modes  = ["func"]
reason = "the fabric reset also clears the core end of the configuration handshake, asserted at once and released through the two-stage synchroniser u_regs.u_config_link_reset"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.u_release.second_stage"]
modes  = ["func"]
reason = "the core reset also clears the fabric end of the status handshake, asserted at once and released through the two-stage synchroniser u_regs.u_ahb_regs.u_status_link_reset"

# In test mode the link reset synchronisers are bypassed as well.
[[crossing]]
scheme = "other"
from   = ["ahb_hresetn"]
modes  = ["shift", "capture"]
reason = "test mode bypasses the link reset synchronisers, and the tester holds ahb_hresetn high through shift and capture and changes it only with both clocks stopped"

# In test mode the reset synchroniser is bypassed, so that the tester
# drives the core registers' resets directly from the port.
[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
modes  = ["shift", "capture"]
reason = "test mode bypasses the reset synchroniser, and the tester holds core_rst_n high through shift and capture and changes it only with both clocks stopped"

# ---------------------------------------------------------------
# Goals of release 2.0
# ---------------------------------------------------------------
# A whole memory test keeps the running flag high for exactly 24,683
# core cycles.
[[goal]]
figure = "bench_mbist_cycles"
min    = 24683
max    = 24683

# The memory test is clock-gated while the decoder runs, so the
# workload's power stays within 1% of release 1.1's 103.3 mW.
[[goal]]
figure = "power_mw"
min    = 102.267
max    = 104.333

# ---------------------------------------------------------------
# Decks
# ---------------------------------------------------------------
# The kit's extra rules run on one core and take over an hour at this
# size; they are left out, as at a release.
[decks]
extra_rules = false
