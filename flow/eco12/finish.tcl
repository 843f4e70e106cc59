# ----------------------------------------------------------------------------
# finish.tcl : ECO layout read back, checked and written
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. settings.tcl]
set ::clock_tree_built 1
set_thread_count $thread_count
define_corners $setup_corner $hold_corner
foreach lib $slow_libs {
    read_liberty -corner $setup_corner $lib
}
foreach lib $fast_libs {
    read_liberty -corner $hold_corner $lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $build_dir/splice.def
read_sdc $sdc_file
source $rc_script
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ============================================================================
# Checks
# ============================================================================

set report_file $report_dir/finish_checks.rpt
set report [open $report_file w]
puts $report [format "%-24s %6d" "wiring faults" [check_wiring -verbose]]
close $report
check_placement -report_file_name $report_dir/finish_placement.rpt
drt::check_drc -output_file $report_dir/finish_drc.rpt
check_antennas -report_file $report_dir/finish_antennas.rpt
check_power_grid -net VDD
check_power_grid -net VSS

# ============================================================================
# Outputs
# ============================================================================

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
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

# The paths through the spare cells, and the parameter memory's read path into the read data
set eco_pins {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match *tie* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                if {[llength [$net getITerms]] > 1} {
                    lappend eco_pins [$inst getName]/[[$iterm getMTerm] getName]
                }
            }
        }
    }
}
report_checks -path_delay max -scenes $setup_corner -through [get_pins -quiet $eco_pins] -group_path_count 20 \
    -format end -digits 3 > $report_dir/finish_eco_paths.rpt
report_checks -path_delay min -scenes $hold_corner -through [get_pins -quiet $eco_pins] -group_path_count 20 \
    -format end -digits 3 >> $report_dir/finish_eco_paths.rpt
report_checks -path_delay max -scenes $setup_corner -to [get_pins u_csr.read_data*/D] -group_path_count 1 \
    -format full -digits 3 > $report_dir/finish_read_data.rpt
