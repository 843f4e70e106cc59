# ----------------------------------------------------------------------------
# routed_report.tcl : stage balance of the finished layout
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

set ::clock_tree_built 1
load_design finish
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef $build_dir/finish.spef

# The first timing update prints the estimator's notes, which would otherwise land inside the report.
report_worst_slack -max -digits 3

write_stage_balance $report_dir/stage_balance_routed.rpt
