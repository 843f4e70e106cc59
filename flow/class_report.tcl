# ----------------------------------------------------------------------------
# class_report.tcl : setup slack by class of endpoint
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# The stage to read comes from RRE_CLASS_STAGE. A stage after the tree is timed with propagated clocks, and the
# finished layout on its extracted wires.
set class_stage $::env(RRE_CLASS_STAGE)
if {$class_stage in {clock_tree global_route detail_route eco finish}} {
    set ::clock_tree_built 1
}
load_design $class_stage
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$class_stage eq "finish"} {
    read_spef $build_dir/finish.spef
} else {
    estimate_parasitics -placement
}
report_worst_slack -max -digits 3

# ============================================================================
# Classes
# ============================================================================

# Classes of the grade's plan first, then the pipeline stage in the endpoint register's name, then the unit.
proc class_of {start end} {
    if {[regexp {^g_bank\[[0-9]\]\.u_bank\.u_sram} $start]} {
        return history_read
    }
    if {[regexp {^g_bank\[[0-9]\]\.u_bank\.u_sram} $end]} {
        return history_address
    }
    if {[regexp {^u_memory\.u_sram} $start]} {
        if {[regexp {^u_csr\.read_data} $end]} {
            return param_read_csr
        }
        if {[regexp {^u_engine\.} $end]} {
            return param_read_engine
        }
    }
    if {[regexp {^u_csr\.read_data} $end]} {
        return csr_read_data
    }
    if {[regexp {^u_sum\.saturated_s8} $end]} {
        return s8_saturation
    }
    if {[string first / $start] < 0 || [string first / $end] < 0} {
        return ports
    }
    if {[regexp {^u_engine\.} $start] && [regexp {^u_engine\.} $end]} {
        return engine
    }
    set register [lindex [split [file dirname $end] .] end]
    if {[regexp {_s([0-9])(_reg)?((\[[0-9]+\])*)(\$[^.]*)?(_clone_[0-9]+)?$} $register -> stage]} {
        return stage_s$stage
    }
    return "other_[lindex [split $end .] 0]"
}

# Every endpoint within this slack of failing is counted.
set slack_window 0.5
set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 \
               -slack_max $slack_window]

set worst   [dict create]
set failing [dict create]
set near    [dict create]
set count   [dict create]
foreach path $paths {
    set start [string map {\\ {}} [get_full_name [get_property $path startpoint]]]
    set end   [string map {\\ {}} [get_full_name [get_property $path endpoint]]]
    set slack [get_property $path slack]
    set class [class_of $start $end]
    dict incr count $class
    if {$slack < 0.0} {
        dict incr failing $class
    }
    if {$slack < 0.1} {
        dict incr near $class
    }
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
        dict set worst $class [list $slack $start $end]
    }
}

set report [open $report_dir/classes_$class_stage.rpt w]
puts $report "classes stage $class_stage period $clock_period corner $setup_corner window $slack_window"
puts $report [format "%-18s %9s %7s %9s %9s  %s" class endpoints failing under_0.1 worst_ns "worst path"]
foreach class [lsort -unique [dict keys $count]] {
    lassign [dict get $worst $class] slack start end
    set failed [expr {[dict exists $failing $class] ? [dict get $failing $class] : 0}]
    set close  [expr {[dict exists $near $class] ? [dict get $near $class] : 0}]
    puts $report [format "%-18s %9d %7d %9d %9.3f  %s -> %s" $class [dict get $count $class] $failed $close \
                      $slack $start $end]
}
close $report
