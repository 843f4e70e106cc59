# ----------------------------------------------------------------------------
# rre_func.sdc : functional mode constraints of rre
# ----------------------------------------------------------------------------

set constraints_dir [file dirname [file normalize [info script]]]

# Mode
set clk_period      7.299
set axi_clk_period  14.598
set smp_budget      2.9
set out_budget      2.9
set fb_budget       3.6
set axi_budget      8.0

source $constraints_dir/rre_clocks.sdc

# Scan is idle and both reset synchronizers are in use in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Scan is idle and both reset synchronizers are in use in functional operation.
set_case_analysis 0 [get_ports scan_mode]
# The chain inputs are read only while scan_en is high, so they are held at 0 here.
set_case_analysis 0 [get_ports scan_in*]

source $constraints_dir/rre_boundary.sdc
source $constraints_dir/rre_core_ports.sdc
source $constraints_dir/rre_axi_ports.sdc
source $constraints_dir/rre_crossings.sdc

# Scan outputs
# The chain outputs are observed only in shift, so their paths from the chain ends carry nothing in this mode.
set_false_path -to [get_ports scan_out*]
