# ----------------------------------------------------------------------------
# finish.tcl : filler cells, final checks, DEF and netlist
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
load_design eco
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Fill
# ============================================================================

# Plain fill cells only: the kit's decap cells break rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -report_file_name $report_dir/finish_placement.rpt

# ============================================================================
# Checks
# ============================================================================

drt::check_drc -output_file $report_dir/finish_drc.rpt
check_antennas -report_file $report_dir/finish_antennas.rpt
check_power_grid -net VDD
check_power_grid -net VSS

# ============================================================================
# Outputs
# ============================================================================

# The router's patches go with extraction, so every file is written first.
save_stage finish
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v

# ============================================================================
# Reports
# ============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/finish.spef
read_spef  $build_dir/finish.spef
set report_file $report_dir/finish.rpt
report_worst_slack -max -digits 3 >  $report_file
report_tns         -max -digits 3 >> $report_file
report_worst_slack -min -digits 3 >> $report_file
report_tns         -min -digits 3 >> $report_file
foreach corner [list $setup_corner $hold_corner] {
    report_checks -path_delay min -scenes $corner -group_path_count 1 -format end >> $report_file
}
report_clock_skew  -digits 3      >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

# Area without fill, and utilization of the core by cells and macros
set cell_area  0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $fill_cells [$master getName]] >= 0} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
set core      [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set report [open $report_file a]
puts $report [format "%-20s %10d" cells $cell_count]
puts $report [format "%-20s %10.0f um2" cell_area $cell_area]
puts $report [format "%-20s %10.0f um2" macro_area $macro_area]
puts $report [format "%-20s %10.2f %%" utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $report
