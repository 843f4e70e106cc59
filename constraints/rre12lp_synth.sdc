# ----------------------------------------------------------------------------
# rre12lp_synth.sdc : synthesis view of the low-power derivative
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] rre12_func.sdc]

# ============================================================================
# Clears of the clock-gated registers
# ============================================================================

# Synthesis keeps the hold multiplexer of every register behind a clear that it takes as untimed, and it takes a
# clear as untimed where an input in its cone has no delay or the reset pins' crossing bound applies. Each reset is
# released through its domain's synchronizer, and scan_mode and scan_en are constant in the functional mode, so
# this view times them as inputs of their domains. Layout and sign-off read the functional constraints unchanged.
unset_path_exceptions -from [get_ports {rst_n axi_rst_n}]
set_input_delay 0.0 -clock clk     [get_ports {rst_n scan_mode scan_en}]
set_input_delay 0.0 -clock axi_clk [get_ports axi_rst_n]
