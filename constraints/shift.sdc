# ---------------------------------------------------------------
# shift.sdc : scan shift constraints
# ---------------------------------------------------------------
# Both clocks are pulsed together by the tester, so they are timed
# as one 40 ns domain with no crossing exceptions.
set mode          shift
set core_period   40.0
set fabric_period 40.0
set scan_test     1

# The flow reads a copy of this file from its results folder, so the
# shared part falls back to its path from the repository root.
set constraints [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints common.sdc]]} {
    set constraints constraints
}
source [file join $constraints common.sdc]
