# ----------------------------------------------------------------------------
# piece.sdc : clocks and arrival budgets of the ECO piece for its synthesis
# ----------------------------------------------------------------------------

create_clock -name clk      -period 7.299 [get_ports clk]
create_clock -name clk_pipe -period 7.299 [get_ports clk_pipe]

# ============================================================================
# Arrivals in the released layout
# ============================================================================

# Register outputs of the release
set_input_delay 0.6 -clock clk [get_ports {state* request_sync axi_active hold_* valid_s7 last_s7}]

# The adder bits of the sum arrive 5.2 to 5.95 ns after the edge that launches them, 1.2 ns of it clock latency.
set_input_delay 4.8 -clock clk_pipe [get_ports {total_i_top* total_q_top*}]

# The released read data leaves the parameter memory's output late. Release 1.0 met its worst path into
# read_data with 0.477 ns, so the merge must be one gate.
set_input_delay  6.4  -clock clk [get_ports read_value*]
set_output_delay 0.35 -clock clk [get_ports read_next*]
