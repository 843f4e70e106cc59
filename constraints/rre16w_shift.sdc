# ----------------------------------------------------------------------------
# rre16w_shift.sdc : scan shift mode constraints of the sixteen-channel derivative
# ----------------------------------------------------------------------------

set constraints_dir [file dirname [file normalize [info script]]]

# Mode
set clk_period      40.0
set axi_clk_period  40.0
set smp_budget      10.0
set out_budget      10.0
set fb_budget       10.0
set axi_budget      10.0
set scan_budget     10.0

# One functional core period bounds every crossing in every mode.
set crossing_bound  7.299

# Scan chains: twelve clk chains, the axi_clk chain last
set scan_chains     13
set axi_clk_chains  {12}

source $constraints_dir/rre_clocks.sdc

# The scan flops take the chain data in this mode.
set_case_analysis 1 [get_ports scan_en]
# The reset pins reach the flops past the bypassed synchronizers in this mode.
set_case_analysis 1 [get_ports scan_mode]

source $constraints_dir/rre_boundary.sdc
source $constraints_dir/rre_core_ports.sdc
source $constraints_dir/rre_axi_ports.sdc
source $constraints_dir/rre_crossings.sdc
source $constraints_dir/rre_scan_ports.sdc
