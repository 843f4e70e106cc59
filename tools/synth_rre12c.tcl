# ----------------------------------------------------------------------------
# synth_rre12c.tcl : gatesyn options of the compact derivative
# ----------------------------------------------------------------------------

# Registers that hold get a clock gate from their existing enable in place of the hold multiplexer. The gate is the
# one with a test enable, which the layout ties to scan_en.
set_clock_gating -cells sg13g2_slgcp_1

# The high effort builds at medium effort too and keeps the smaller netlist that meets the clock.
set synthesize_words {-effort high}
