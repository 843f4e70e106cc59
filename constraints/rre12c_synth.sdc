# ----------------------------------------------------------------------------
# rre12c_synth.sdc : synthesis view of the compact derivative
# ----------------------------------------------------------------------------

# The clears of the gated registers are timed as in the low-power layout's view.
source [file join [file dirname [file normalize [info script]]] rre12lp_synth.sdc]
