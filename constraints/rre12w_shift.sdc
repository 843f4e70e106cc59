# ----------------------------------------------------------------------------
# rre12w_shift.sdc : scan shift mode constraints of the long-window derivative
# ----------------------------------------------------------------------------

# The ports, clocks, budgets and modes are those of the twelve-channel derivative.
source [file join [file dirname [file normalize [info script]]] rre12_shift.sdc]
