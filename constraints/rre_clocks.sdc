# ----------------------------------------------------------------------------
# rre_clocks.sdc : clocks, uncertainty and derates of rre
# ----------------------------------------------------------------------------

# Clocks
create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name axi_clk -period $axi_clk_period [get_ports axi_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Uncertainty
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
