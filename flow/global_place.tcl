# ----------------------------------------------------------------------------
# global_place.tcl : first global placement, timing driven
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
load_design scan_swap
price_power

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_worst_slack -max -digits 3 >  $report_dir/global_place.rpt
report_tns         -max -digits 3 >> $report_dir/global_place.rpt
report_checks -path_delay max -group_path_count 5 -format full -digits 3 > $report_dir/global_place_paths.rpt

save_stage global_place
