# ----------------------------------------------------------------------------
# views.tcl : hand-off abstract and timing view of one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# One corner a session: with two corners loaded, the fast view takes the slow clock-to-output and hides hold
# misses at the chip level.
set view_corner $::env(RRE_VIEW_CORNER)
switch -- $view_corner {
    slow {
        set view_libs   $slow_libs
        set lib_suffix  slow_1p08V_125C
    }
    fast {
        set view_libs   $fast_libs
        set lib_suffix  fast_1p32V_m40C
    }
    default {
        error "views: RRE_VIEW_CORNER is $view_corner, not slow or fast"
    }
}

# The test view is timed in the shift mode with scan_en left free. Both sign-off modes hold scan_en constant, so
# only this view carries its setup and hold arcs, and the capture paths at the shift clocks.
set view_mode [setting_from_env RRE_VIEW_MODE func]
switch -- $view_mode {
    func {
        set view_name    ${design_top}_$lib_suffix
        set mode_sdc     $sdc_file
        set check_report $report_dir/views_$view_corner.rpt
    }
    test {
        set view_name    ${design_top}_test_$lib_suffix
        set mode_sdc     [regsub {_func\.sdc$} $sdc_file _shift.sdc]
        set check_report $report_dir/views_test_$view_corner.rpt
    }
    default {
        error "views: RRE_VIEW_MODE is $view_mode, not func or test"
    }
}
set view_dir $build_dir/views
file mkdir $view_dir

set_thread_count $thread_count
foreach lib $view_libs {
    read_liberty $lib
}
read_db $build_dir/finish.odb

# The model leaves out the boundary drivers, which would otherwise count into every arc of the view.
set ::clock_tree_built 1
set ::rre_timing_view  1
read_sdc $mode_sdc
if {$view_mode eq "test"} {
    unset_case_analysis [get_ports scan_en]
}
read_spef $view_dir/${design_top}_$lib_suffix.spef

# ============================================================================
# Views
# ============================================================================

# The model's setup and hold checks hold the constraints' derates. Its delay arcs and clock tree paths leave them
# out, since the chip's timer derates them as it does any cell.
write_timing_model -library_name $view_name $view_dir/$view_name.lib

# The tool's abstract already states antenna areas. The script holds each pin's areas to the routed design and
# adds any that are left out.
if {$view_corner eq "slow" && $view_mode eq "func"} {
    set abstract_lef $build_dir/views_abstract.lef
    write_abstract_lef -bloat_occupied_layers $abstract_lef
    puts [exec python3 $project_dir/flow/lef_antenna.py $abstract_lef $build_dir/final.def $view_dir/$design_top.lef \
              --cell-lef $cell_lef {*}$macro_lefs --report $report_dir/views_antenna.rpt]
    file delete $abstract_lef
}

# ============================================================================
# Port paths for the view check
# ============================================================================

# The first timing update prints the estimator's notes, which would otherwise land inside the report.
report_worst_slack -max -digits 3

set report [open $check_report w]
puts $report "corner $lib_suffix"
close $report

proc report_section {title command} {
    global check_report
    set report [open $check_report a]
    puts $report "== $title"
    close $report
    {*}$command >> $check_report
}

set path_options {-format full_clock_expanded -fields {slew} -digits 5}
foreach port [get_ports {smp_data[*] fb_data[*] s_axi_wdata[*]}] {
    foreach delay {max min} {
        foreach edge {rise fall} {
            report_section "input [get_full_name $port] $delay $edge" \
                [list report_checks -path_delay $delay -${edge}_from $port {*}$path_options]
        }
    }
}
foreach port [get_ports {out_data[*] smp_ready s_axi_rdata[*]}] {
    foreach delay {max min} {
        foreach edge {rise fall} {
            report_section "output [get_full_name $port] $delay $edge" \
                [list report_checks -path_delay $delay -${edge}_to $port {*}$path_options]
        }
    }
}
report_section latency [list report_clock_latency -digits 5]
set report [open $check_report a]
puts $report "== end"
close $report
