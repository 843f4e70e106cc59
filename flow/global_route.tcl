# ----------------------------------------------------------------------------
# global_route.tcl : global routes, repair on them, antenna diodes
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
load_design clock_tree
price_power

# Signals and clocks keep to Metal2 to Metal5, under the TopMetal1 straps.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ============================================================================
# Routes
# ============================================================================

global_route -congestion_report_file $report_dir/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing

set report_file $report_dir/global_route.rpt
set report [open $report_file w]
puts $report "before repair"
close $report
report_worst_slack -max -digits 3 >> $report_file
report_tns         -max -digits 3 >> $report_file
report_worst_slack -min -digits 3 >> $report_file

# ============================================================================
# Repair on the routes
# ============================================================================

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin -skip_pin_swap

# Recovery on the global routes gives the slack above the floor to area and power once more, on wire estimates
# that are nearer the finished layout's than the tree stage's.
if {$route_power_recovery > 0} {
    repair_timing -recover_power $route_power_recovery -setup_margin $power_slack_floor
}

# Shift paths get hold repair with scan_en free, as after the tree.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
pad_macro_hold 1
repair_timing -hold -hold_margin $route_hold_margin
mend_macro_hold -global_routing
mend_scan_hold -global_routing
pad_macro_hold 0
read_sdc $sdc_file

detailed_placement
check_placement -report_file_name $report_dir/global_route_placement.rpt
global_route -end_incremental

# ============================================================================
# Antennas
# ============================================================================

# The diode is held from every other repair, but serves here by name.
set antenna_cell   sg13g2_antennanp
set antenna_margin 10

repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas -report_file $report_dir/global_route_antennas.rpt

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -global_routing
set report [open $report_file a]
puts $report "after repair"
close $report
report_worst_slack -max -digits 3 >> $report_file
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
    > $report_dir/global_route_paths.rpt
report_checks -path_delay min -scenes $hold_corner -group_path_count 20 -sort_by_slack -format full -digits 3 \
    >> $report_dir/global_route_paths.rpt

save_stage global_route
