# ----------------------------------------------------------------------------
# rre16w.tcl : layout settings of the sixteen-channel derivative
# ----------------------------------------------------------------------------

# The derivative's file comes first, so the spare clusters' reach is its own. The compact layout's means are this
# layout's defaults, set here so that no earlier layout changes.

# ============================================================================
# Paths
# ============================================================================

set design_top    rre16w

# ============================================================================
# Scan
# ============================================================================

# Twelve clk chains and the axi_clk chain last
set scan_chains   13

# Synthesis infers clock gates whose test enable it ties low
set gate_test_enable 1

# ============================================================================
# Spare cells
# ============================================================================

set spare_flops_kept  tree

# ============================================================================
# Cloning
# ============================================================================

# At sixteen channels whole clone groups of u_sequencer.chan_s0 drive only a bank's read address. Counted at the
# bank's centre, such a copy was placed inside the bank and its keep-out, out of every spare cluster's reach. The
# loads on an SRAM count at their pins instead.
set clone_macro_pins  1

# ============================================================================
# Clock tree
# ============================================================================

# Leaves aim at 200 ps of slew at the slow corner, as in the compact layout.
set cts_max_slew      0.20

# On the tree's leaves the history read missed by 0.051 ns after the tree, the banks' clock arriving 0.135 ns after
# the capture flops', with the read address 0.366 ns in hand. Each column's bank clock pins hang instead on a
# buffer of their own fed three levels above the leaves, which left the read +0.344 ns and the address +0.336 ns
# after the tree. Two levels left the read at -0.043 ns (R32).
set macro_clock_lift  3

# ============================================================================
# Timing repair
# ============================================================================

set layout_prices      tools/prices_rre16w.tcl

# No hold margin beyond the SDC's uncertainty but at the SRAMs' inputs, which keep 0.10 ns more.
set tree_hold_margin   0.0
set route_hold_margin  0.0
set eco_hold_margin    0.0
set macro_hold_uncertainty 0.15
set macro_hold_mend    1
set eco_setup_margin   0.10

# ============================================================================
# Power
# ============================================================================

set power_recovery    100
set power_slack_floor 0.10
set route_power_recovery 100

# ============================================================================
# Floorplan
# ============================================================================

# Outline fixed at RTL freeze from the first finished layout on the bench's own workload activity (R33): 1,362,274
# um2 of cells and SRAMs over 0.56 gives a core of 2,432,633 um2, whose height at 1.4:1 fills 349 rows. The die of
# 1,872.08 x 1,337.20 um keeps 1.4:1 on the 5 nm grid with the release's margins, and the core is 3,845 sites wide.
set core_sites    3845
set core_rows     349
set die_height    1337.20

# The floorplan check prints the die that the layout's cells and SRAMs derive, against the die budget.
set die_goal      2657000
