# ----------------------------------------------------------------------------
# prices_rre16w.tcl : laypnr prices of the sixteen-channel derivative
# ----------------------------------------------------------------------------

# 1% of period is worth 0.6% of area far from the target, half the default of 1.2.
set_opt_config -area_per_period 0.6
