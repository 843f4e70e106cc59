# ----------------------------------------------------------------------------
# place_checks.tcl : end checks of the placed design for CI
# ----------------------------------------------------------------------------

# Under --run-record the run passes only if these hold: every cell and macro placed legally, every supply pin on a
# connected grid, and every register clocked. Unconstrained endpoints are left to the constraint sign-off, because
# this tool's own check also counts an asynchronous input that only set_max_delay bounds, as the specification
# asks for the reset pins.
source [file join [file dirname [info script]] .. flow settings.tcl]
load_design $::env(RRE_CHECK_STAGE)

check_run -last {placement power_grid clocked}
