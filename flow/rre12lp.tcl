# ----------------------------------------------------------------------------
# rre12lp.tcl : layout settings of the low-power derivative
# ----------------------------------------------------------------------------

# The derivative's file comes first, so the outline, rows, chains and spare clusters are its own.

# ============================================================================
# Scan
# ============================================================================

# Synthesis infers clock gates whose test enable it ties low
set gate_test_enable 1

# ============================================================================
# Power
# ============================================================================

# Recovery gives all setup slack above the floor to power and area, on the paths that the workload moves most.
set power_recovery    100
set power_slack_floor 0.10

# ============================================================================
# Floorplan
# ============================================================================

# The outline is held from the derivative, and gates that replace hold multiplexers leave it less full, so the
# floorplan check holds an upper bound alone and reports a figure under the derivative's band as area freed.
set util_ceiling      58.0
set util_freed_below  54.0
