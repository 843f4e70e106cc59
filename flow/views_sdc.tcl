# ----------------------------------------------------------------------------
# views_sdc.tcl : hand-off constraints of one mode
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set view_mode $::env(RRE_VIEW_MODE)
# The other mode's constraints stand beside the functional ones, under the same prefix.
set mode_sdc  [regsub {_func\.sdc$} $sdc_file _$view_mode.sdc]
set view_dir  $build_dir/views
if {![file exists $mode_sdc]} {
    error "views_sdc: no constraints for mode $view_mode"
}

# Both corners with their extracted views, so that each port budget counts from a register whose clock arrival
# lies near the mean at either corner.
set_thread_count $thread_count
define_corners $setup_corner $hold_corner
foreach lib $slow_libs {
    read_liberty -corner $setup_corner $lib
}
foreach lib $fast_libs {
    read_liberty -corner $hold_corner $lib
}
read_db $build_dir/finish.odb
read_spef -corner $setup_corner $view_dir/${design_top}_slow_1p08V_125C.spef
read_spef -corner $hold_corner  $view_dir/${design_top}_fast_1p32V_m40C.spef

# The mode's constraints as sign-off reads them, with the boundary drivers, written out with every value
# resolved so that the file needs neither its sources nor the sign-off helper.
set ::clock_tree_built 1
read_sdc $mode_sdc
set handoff_sdc $view_dir/${design_top}_$view_mode.sdc
write_sdc -digits 6 $handoff_sdc

# The writer names the slow library in each driving cell, which a fast-corner session lacks, so the cell is left
# to be found in whichever library is loaded.
set handle [open $handoff_sdc]
set text [read $handle]
close $handle
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set handle [open $handoff_sdc w]
puts -nonewline $handle $text
close $handle
