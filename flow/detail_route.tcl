# ----------------------------------------------------------------------------
# detail_route.tcl : detailed routing on Metal2 to Metal5
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
load_design global_route
set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Routing
# ============================================================================

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $report_dir/detail_route_drc.rpt -verbose 1
check_antennas -report_file $report_dir/detail_route_antennas.rpt

# The router's patches go with extraction, so the database is saved first.
save_stage detail_route

# ============================================================================
# Reports
# ============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/detail_route.spef
read_spef  $build_dir/detail_route.spef
set report_file $report_dir/detail_route.rpt
report_worst_slack -max -digits 3 >  $report_file
report_tns         -max -digits 3 >> $report_file
report_worst_slack -min -digits 3 >> $report_file
report_tns         -min -digits 3 >> $report_file
foreach corner [list $setup_corner $hold_corner] {
    report_checks -path_delay min -scenes $corner -group_path_count 1 -format end >> $report_file
}
report_clock_skew  -digits 3      >> $report_file
report_design_area                >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_checks -path_delay max -scenes $setup_corner -group_path_count 20 -sort_by_slack -format full -digits 3 \
    > $report_dir/detail_route_paths.rpt
report_checks -path_delay min -scenes $hold_corner -group_path_count 20 -sort_by_slack -format full -digits 3 \
    >> $report_dir/detail_route_paths.rpt
