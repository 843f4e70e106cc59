# ----------------------------------------------------------------------------
# rre12w.tcl : layout settings of the long-window derivative
# ----------------------------------------------------------------------------

# The derivative's file comes first, so the chains and the spare clusters' reach are its own. The compact layout's
# means are this layout's defaults, set here so that no earlier layout changes.

# ============================================================================
# Paths
# ============================================================================

set design_top    rre12w

# ============================================================================
# Scan
# ============================================================================

# Synthesis infers clock gates whose test enable it ties low
set gate_test_enable 1

# ============================================================================
# Cloning
# ============================================================================

# Whole clone groups of u_sequencer.chan_s0 can drive only a bank's read address. Counted at the bank's centre,
# such a copy was placed inside the bank and its keep-out, out of every spare cluster's reach. The loads on an SRAM
# count at their pins instead.
set clone_macro_pins  1

# ============================================================================
# Spare cells
# ============================================================================

set spare_flops_kept  tree

# ============================================================================
# Clock tree
# ============================================================================

# Leaves aim at 200 ps of slew at the slow corner, as in the compact layout.
set cts_max_slew      0.20

# The history read (SRAM clock to capture flop) missed by 0.146 ns after the tree, where the banks' leaves arrived
# 0.247 ns after the capture flops' and drove both clock pins of a bank with a 1x buffer. The banks' clock pins hang
# instead on a buffer of their own for each column, fed three levels above the leaves. Two levels left the read
# +0.013 ns after the tree on the workload's own activity. The read address keeps over 0.3 ns (R29, R30).
set macro_clock_lift  3

# ============================================================================
# Timing repair
# ============================================================================

set layout_prices      tools/prices_rre12w.tcl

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

# Estimated outline until RTL freeze: about 820,000 um2 of cells and 403,400 um2 of SRAMs over 0.56 gives
# 2,184,700 um2, whose height at 1.4:1 fills 331 rows. The die of 1,776.81 x 1,269.15 um keeps 1.4:1 on the 5 nm
# grid with the release's margins, and the core is 3,646 sites wide.
set core_sites    3646
set core_rows     331
set die_height    1269.15

# The floorplan check prints the die that the layout's cells and SRAMs derive, against the die budget.
set die_goal      2362000
