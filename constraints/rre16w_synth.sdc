# ----------------------------------------------------------------------------
# rre16w_synth.sdc : synthesis view of the sixteen-channel derivative
# ----------------------------------------------------------------------------

# The clears of the gated registers are timed as in the compact layout's view.
source [file join [file dirname [file normalize [info script]]] rre12c_synth.sdc]
