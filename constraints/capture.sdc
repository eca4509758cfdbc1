# ---------------------------------------------------------------
# capture.sdc : at-speed scan capture constraints
# ---------------------------------------------------------------
set mode          capture
set core_period   7.692
set fabric_period 20.0
set scan_test     1

# The flow reads a copy of this file from its results folder, so the
# shared part falls back to its path from the repository root.
set constraints [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints common.sdc]]} {
    set constraints constraints
}
source [file join $constraints common.sdc]
