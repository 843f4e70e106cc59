# ----------------------------------------------------------------------------
# rre_crossings.sdc : crossings between clk and axi_clk, and reset pins
# ----------------------------------------------------------------------------

# Between the clocks
# Only the request, the acknowledge and the two reset states cross, into two-flop synchronizers, beside words that
# stay still for the whole handshake. The bound lets each word settle before the far side can see the request.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks axi_clk] -to [get_clocks clk]
# Only the acknowledge and the core reset state cross, into synchronizers, beside the held read data and response.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks axi_clk]
# The clocks have no fixed phase, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks clk]
# The clocks have no fixed phase, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks axi_clk]

# Reset pins
# Both resets assert asynchronously, so the bound holds each pin's way to its synchronizer, and in scan_mode to
# every flop of its domain.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
# The reset pins follow neither clock, so a hold check on them has no meaning.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
