# ---------------------------------------------------------------
# scppm_dec_eco.toml : sign-off configuration of release 1.1
# ---------------------------------------------------------------
# Release 1.1 is release 1.0's routed layout with the ECO of
# eco/msb_first. Its sources are the patched copy that the build makes
# under build/eco/source. Modes, macros, scan, structures, crossings
# and decks repeat release 1.0's configuration, which stays as it was
# signed off.
include  = ["signoff/scppm_dec.limits.toml", "signoff/power_sources.toml"]
name     = "scppm_dec_eco"
design   = "$source/design.json"
patience = 2

[vars]
source = "build/eco/source"

[files]
synth = "build/eco/synth/scppm_dec.v"
def   = "build/eco/results/ihp-sg13g2/scppm_dec/base/6_final.def"
gds   = "build/eco/results/ihp-sg13g2/scppm_dec/base/6_final.gds"

# ---------------------------------------------------------------
# Frozen release 1.0
# ---------------------------------------------------------------
# The change moves pins onto nets that exist already, so every cell
# stays where release 1.0 placed it and only wires and vias change.
# The logic changes by design, and so does the netlist.
[frozen]
start  = "build/flow/results/ihp-sg13g2/scppm_dec/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.1 is a metal-only ECO on release 1.0's routed database"

# ---------------------------------------------------------------
# Targets of the ECO
# ---------------------------------------------------------------
# From the gate-level difference: 52 pins move, which touches 38 nets
# of the routed netlist, and no cell is added, removed or resized.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 38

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
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]",
          "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]",
          "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]",
          "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]",
          "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the registers are words at word addresses with fields in write data bits 7 to 0; the transfer size and the sequential bit of HTRANS change nothing"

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

# In test mode the reset synchroniser is bypassed, so that the tester
# drives the core registers' resets directly from the port.
[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
modes  = ["shift", "capture"]
reason = "test mode bypasses the reset synchroniser, and the tester holds core_rst_n high through shift and capture and changes it only with both clocks stopped"

# ---------------------------------------------------------------
# Decks
# ---------------------------------------------------------------
# The kit's extra rules run on one core and take hours at this size;
# they are left out, as at a release, and run on their own.
[decks]
extra_rules = false
