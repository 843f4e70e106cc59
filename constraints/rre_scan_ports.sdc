# ----------------------------------------------------------------------------
# rre_scan_ports.sdc : scan chain ports by clock
# ----------------------------------------------------------------------------

# Chains by clock
# The chain ports serve only in shift. In the functional mode they keep the budget of the neighbouring block's
# ports, so that every pin stays timed in both modes. The mode file gives the count and the axi_clk chains.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain in $axi_clk_chains} {
        set outside $axi_clk_outside
    } else {
        set outside $clk_outside
    }
    set_input_delay  {*}$outside -max $scan_budget [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$outside -min 0.0          [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max $scan_budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0.0          [get_ports "scan_out\[$chain\]"]
}
