# ----------------------------------------------------------------------------
# power_test.tcl : laypnr hooks that price the workload's power
# ----------------------------------------------------------------------------

# set_power_test lasts for the session, so every stage that places or repairs calls this after load_design.
proc price_power {} {
    global power_vcd power_scope
    set_power_test -input_vcd $power_vcd -scope $power_scope
    return 1
}

# The workload played on the stage's netlist, without glitches, as the judge of a trial at placement. The session
# holds the slow and fast libraries only, so the figures are those of the slow corner.
proc report_workload_power {report_file} {
    global power_vcd power_scope setup_corner
    report_power_profile -input_vcd $power_vcd -scope $power_scope -scene $setup_corner > $report_file
    report_power -scene $setup_corner >> $report_file
}
