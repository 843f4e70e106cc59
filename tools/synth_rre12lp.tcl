# ----------------------------------------------------------------------------
# synth_rre12lp.tcl : gatesyn options of the low-power derivative
# ----------------------------------------------------------------------------

# Registers that hold get a clock gate from their existing enable in place of the hold multiplexer. The gate is the
# one with a test enable, which the layout ties to scan_en.
set_clock_gating -cells sg13g2_slgcp_1
