# ----------------------------------------------------------------------------
# place_checks.tcl : end checks of the placed design for CI
# ----------------------------------------------------------------------------

# Under --run-record the run passes only if these hold: every cell and macro placed legally, every supply pin on a
# connected grid, every register clocked and every endpoint timed.
source [file join [file dirname [info script]] .. flow settings.tcl]
load_design $::env(RRE_CHECK_STAGE)

check_run -last placement power_grid clocked timed
