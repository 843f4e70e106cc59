# ----------------------------------------------------------------------------
# rre_core_ports.sdc : sample, feedback and output ports on clk
# ----------------------------------------------------------------------------

# Sample input
set smp_inputs [get_ports {smp_valid smp_data* smp_chan*}]
set_input_delay  {*}$clk_outside -max $smp_budget $smp_inputs
set_input_delay  {*}$clk_outside -min 0.0         $smp_inputs
set_output_delay {*}$clk_outside -max $smp_budget [get_ports smp_ready]
set_output_delay {*}$clk_outside -min 0.0         [get_ports smp_ready]

# Motion feedback
set fb_inputs [get_ports {fb_valid fb_data*}]
set_input_delay  {*}$clk_outside -max $fb_budget $fb_inputs
set_input_delay  {*}$clk_outside -min 0.0        $fb_inputs
set_output_delay {*}$clk_outside -max $fb_budget [get_ports fb_ready]
set_output_delay {*}$clk_outside -min 0.0        [get_ports fb_ready]

# Output samples
set out_outputs [get_ports {out_valid out_data*}]
set_output_delay {*}$clk_outside -max $out_budget $out_outputs
set_output_delay {*}$clk_outside -min 0.0         $out_outputs
