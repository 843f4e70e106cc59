# ----------------------------------------------------------------------------
# views.tcl : hand-off abstract and timing view of one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# One corner a session: with two corners loaded, the fast view takes the slow clock-to-output and hides hold
# misses at the chip level.
set view_corner $::env(RRE_VIEW_CORNER)
set view_libs   [expr {$view_corner eq "slow" ? $slow_libs : $fast_libs}]
set lib_suffix  [expr {$view_corner eq "slow" ? "slow_1p08V_125C" : "fast_1p32V_m40C"}]
set view_dir    $build_dir/views
file mkdir $view_dir

set_thread_count $thread_count
foreach lib $view_libs {
    read_liberty $lib
}
read_db $build_dir/finish.odb

# The model leaves out the boundary drivers, which would otherwise count into every arc of the view.
set ::clock_tree_built 1
set ::rre_timing_view  1
read_sdc $sdc_file
source $rc_script

# ============================================================================
# Parasitics
# ============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/rre_$lib_suffix.spef
read_spef  $view_dir/rre_$lib_suffix.spef

# ============================================================================
# Views
# ============================================================================

write_timing_model -library_name rre_$lib_suffix $view_dir/rre_$lib_suffix.lib
if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/rre.lef
    write_sdc $view_dir/rre_func.sdc
}
