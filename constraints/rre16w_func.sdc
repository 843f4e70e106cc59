# ----------------------------------------------------------------------------
# rre16w_func.sdc : functional mode constraints of the sixteen-channel derivative
# ----------------------------------------------------------------------------

set constraints_dir [file dirname [file normalize [info script]]]

# Mode
set clk_period      7.299
set axi_clk_period  14.598
set smp_budget      2.9
set out_budget      2.9
set fb_budget       3.6
set axi_budget      8.0
set scan_budget     2.9

# One functional core period bounds every crossing in every mode.
set crossing_bound  7.299

# Scan chains: twelve clk chains, the axi_clk chain last
set scan_chains     13
set axi_clk_chains  {12}

source $constraints_dir/rre_clocks.sdc

# The scan flops take their functional data in this mode.
set_case_analysis 0 [get_ports scan_en]
# Both reset synchronizers are in the reset paths in this mode.
set_case_analysis 0 [get_ports scan_mode]

source $constraints_dir/rre_boundary.sdc
source $constraints_dir/rre_core_ports.sdc
source $constraints_dir/rre_axi_ports.sdc
source $constraints_dir/rre_crossings.sdc
source $constraints_dir/rre_scan_ports.sdc
