# ----------------------------------------------------------------------------
# rre16w_synth.sdc : synthesis view of the sixteen-channel derivative
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] rre16w_func.sdc]

# ============================================================================
# Clears of the clock-gated registers
# ============================================================================

# As in the low-power layout's view, each reset is released through its domain's synchronizer and scan_mode and
# scan_en are constant in the functional mode, so this view times them as inputs of their domains. Layout and
# sign-off read the functional constraints unchanged.
unset_path_exceptions -from [get_ports {rst_n axi_rst_n}]
set_input_delay 0.0 -clock clk     [get_ports {rst_n scan_mode scan_en}]
set_input_delay 0.0 -clock axi_clk [get_ports axi_rst_n]
