# ----------------------------------------------------------------------------
# views_sdc_read.tcl : hand-off constraints read in a fresh session
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# Only one corner's libraries and the final netlist, as at the chip level, and none of the committed constraints
# or their helpers.
set view_corner $::env(RRE_VIEW_CORNER)
set view_mode   $::env(RRE_VIEW_MODE)
set view_libs   [expr {$view_corner eq "slow" ? $slow_libs : $fast_libs}]
foreach lib $view_libs {
    read_liberty $lib
}
read_verilog $build_dir/views/$design_top.v
link_design $design_top

puts "== read $view_mode $view_corner"
read_sdc $build_dir/views/${design_top}_$view_mode.sdc
puts "== clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
