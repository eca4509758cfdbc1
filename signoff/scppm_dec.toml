# ---------------------------------------------------------------
# scppm_dec.toml : sign-off configuration of scppm_dec
# ---------------------------------------------------------------
include  = "signoff/scppm_dec.limits.toml"
design   = "design.json"
# The layout has about 600,000 instances with fill, so every tool gets
# twice its time.
patience = 2

[files]
synth = "build/flow/synth/scppm_dec.v"
def   = "build/flow/results/ihp-sg13g2/scppm_dec/base/6_final.def"
gds   = "build/flow/results/ihp-sg13g2/scppm_dec/base/6_final.gds"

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
# Decks
# ---------------------------------------------------------------
# The kit's extra rules run on one core and take over an hour at this
# size; they are left out, as at a release.
[decks]
extra_rules = false
