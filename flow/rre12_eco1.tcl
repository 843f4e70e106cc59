# ----------------------------------------------------------------------------
# rre12_eco1.tcl : layout settings of revision 3 in the derivative's outline
# ----------------------------------------------------------------------------

# The derivative's file comes first, so the outline, pins, chains and spare clusters are its own.

# ============================================================================
# Timing repair
# ============================================================================

# The banks' read address missed hold by 0.029 ns at the fast corner on the finished layout with the derivative's
# margins alone. The SRAMs' inputs keep 0.10 ns more by a hold uncertainty of 0.15 ns on their clock pins, and a
# miss left there gets delay cells at the pin, as in the compact layout.
set macro_hold_uncertainty 0.15
set macro_hold_mend    1
