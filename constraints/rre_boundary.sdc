# ----------------------------------------------------------------------------
# rre_boundary.sdc : drivers and loads at the ports of rre
# ----------------------------------------------------------------------------

# Drivers and loads
# The hand-off timing view is written without the drivers, which would count into every arc of the view.
if {![info exists ::rre_timing_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set clk_outside     [at_mean_arrival clk]
set axi_clk_outside [at_mean_arrival axi_clk]
