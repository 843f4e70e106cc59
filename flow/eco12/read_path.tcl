# ----------------------------------------------------------------------------
# read_path.tcl : parameter memory read path into the read data
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. settings.tcl]
set ::clock_tree_built 1
load_design finish
read_spef $build_dir/finish.spef

# The worst path from the memory's read data into u_csr.read_data, and the worst into the register side of the
# read mux, at the slow corner
set memory [get_cells -hierarchical u_memory.u_sram.u_macro]
set report_file $report_dir/read_path.rpt
report_checks -path_delay max -scenes $setup_corner -from [get_pins -of_objects $memory -filter "direction == output"] \
    -to [get_pins u_csr.read_data*/D] -group_path_count 1 -format full -digits 3 > $report_file
report_checks -path_delay max -scenes $setup_corner -from [get_pins -of_objects $memory -filter "direction == output"] \
    -to [get_pins u_csr.read_data*/D] -group_path_count 32 -endpoint_path_count 1 -format end -digits 3 >> $report_file
