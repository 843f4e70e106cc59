# ----------------------------------------------------------------------------
# rre12c.tcl : layout settings of the compact derivative
# ----------------------------------------------------------------------------

# The derivative's file comes first, so the chains and the spare clusters' reach are its own.

# ============================================================================
# Scan
# ============================================================================

# Synthesis infers clock gates whose test enable it ties low
set gate_test_enable 1

# ============================================================================
# Cloning
# ============================================================================

# Every register of the clone patterns is judged by the reach and kept from repair once judged. Passed over, the
# third stage's fractional-delay bit 3, with seven loads that include three copies of the fourth stage's, took two
# buffer levels from placement's repair in Release 8.0, against the rule of one.
set clone_every_register 1

# ============================================================================
# Spare cells
# ============================================================================

# The spare flops are kept from every repair once the tree stands.
set spare_flops_kept  tree

# ============================================================================
# Clock tree
# ============================================================================

# The leaves aim at a slew of 200 ps at the registers' clock pins at the slow corner, in place of the builder's
# 92.5 ps, so that smaller cells drive each cluster of eight. The clock check allows 150 ps at the typical corner,
# where 180 ps at slow read 108 ps.
set cts_max_slew      0.20

# ============================================================================
# Timing repair
# ============================================================================

# Speed is priced at half the layout tool's default share of area far from the target, since every path meets
# the clock with room after the tree.
set layout_prices      tools/prices_rre12c.tcl

# Hold repair keeps nothing in hand beyond the SDC's uncertainty but at the SRAMs' inputs, which routing moves most
# and which keep the released 0.10 ns by a hold uncertainty of 0.15 ns on their clock pins (the SDC's 0.05 ns and
# 0.10 ns more). The released 0.10 ns everywhere padded some 600 shift and capture ends that met hold by a few tens of
# picoseconds.
set tree_hold_margin   0.0
set route_hold_margin  0.0
set eco_hold_margin    0.0
set macro_hold_uncertainty 0.15

# The SRAMs' hold time at the slow corner is 0.59 ns, and a read address from a gated register's clone can miss it
# by a quarter of a nanosecond while its setup has 6 ns in hand. Repair pads such a miss at the driver, whose other
# loads need the setup slack, and takes the padding back, so each miss left gets delay cells at the SRAM's pin.
set macro_hold_mend    1

# Every register of the clone patterns holds its net, and a chain's scan input on such a net can't be padded by
# repair: where the flow reads its hold under 0.10 ns, it gets a delay cell at the pin.
set scan_hold_mend     1

# The repair on the routed design aims at the recovery floor rather than above it, and times each corner on the
# wires as sign-off scales them: on the nominal copy, the parameter memory's read into the register file's read
# data met setup by 0.13 ns in the flow and by 0.001 ns at sign-off (Release 8.0), since recovery leaves that long
# wire on a small NAND.
set eco_setup_margin   0.10
set eco_rc_corners     1

# ============================================================================
# Power
# ============================================================================

# Recovery gives all setup slack above the floor to power and area, on the paths that the workload moves most.
set power_recovery    100
set power_slack_floor 0.10

# Recovery runs again on the global routes, whose wire estimates free slack that the tree stage's did not see.
set route_power_recovery 100

# ============================================================================
# Floorplan
# ============================================================================

# Core frozen from the second trial's finished layout in the derivative's outline (R26): 1,095,993 um2 of cells and
# SRAMs over 0.56 gives 1,957,130 um2, whose height at 1.4:1 fills 313 rows of 3.78 um. The die of 1,681.54 x
# 1,201.10 um keeps 1.4:1 on the 5 nm grid with the release's margins, and the core is 3,448 sites wide.
set core_sites    3448
set core_rows     313
set die_height    1201.10

# The floorplan check also prints the die that the layout's cells and SRAMs derive, against the die goal.
set die_goal      2020000
