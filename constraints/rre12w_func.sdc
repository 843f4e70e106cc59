# ----------------------------------------------------------------------------
# rre12w_func.sdc : functional mode constraints of the long-window derivative
# ----------------------------------------------------------------------------

# The ports, clocks, budgets and modes are those of the twelve-channel derivative.
source [file join [file dirname [file normalize [info script]]] rre12_func.sdc]
