# ----------------------------------------------------------------------------
# detail_place.tcl : repair, legal placement and placed reports
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
load_design scan_stitch
set block [ord::get_db_block]
price_power

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ============================================================================
# Repair and legalization
# ============================================================================

estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -report_file_name $report_dir/check_placement.rpt
estimate_parasitics -placement

# ============================================================================
# Timing
# ============================================================================

report_worst_slack -max -digits 3 >  $report_dir/detail_place.rpt
report_tns         -max -digits 3 >> $report_dir/detail_place.rpt
report_worst_slack -min -digits 3 >> $report_dir/detail_place.rpt
report_design_area                >> $report_dir/detail_place.rpt
report_checks -path_delay max -scenes $setup_corner -group_path_count 20 -sort_by_slack -format full -digits 3 \
    > $report_dir/detail_place_paths.rpt

# Stage balance at placement
source [file join [file dirname [info script]] stage_report.tcl]
write_stage_balance $report_dir/stage_balance.rpt

# ============================================================================
# Clone groups
# ============================================================================

proc driven_iterms {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Each driver of a cloned register heads one group, which counts the pins it
# reaches through buffers and the fanout of every net on the way.
set clone_report [open $report_dir/clone_groups.rpt w]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match *_clone_* $name] || [lsearch -exact [dict values $scan_twins] [[$inst getMaster] getName]] < 0} {
        continue
    }
    set matched 0
    foreach pattern $clone_patterns {
        if {[regexp "(^|\[./\])${pattern}(\\\[|_reg|\\\$|$)" $name]} {
            set matched 1
        }
    }
    if {!$matched} {
        continue
    }
    set drivers [list $inst]
    for {set k 1} {[set clone [$block findInst "[$inst getName]_clone_$k"]] ne "NULL"} {incr k} {
        lappend drivers $clone
    }
    puts $clone_report "register $name clones [expr {[llength $drivers] - 1}]"
    foreach driver $drivers {
        set nets  {}
        set pins  0
        set level 0
        set frontier {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend frontier [$iterm getNet]
            }
        }
        set depth 0
        while {[llength $frontier] > 0} {
            set next {}
            foreach net $frontier {
                set sinks [driven_iterms $net]
                lappend nets [list [string map {\\ {}} [$net getName]] $depth \
                    [expr {[llength $sinks] + [llength [$net getBTerms]]}]]
                incr pins [llength [$net getBTerms]]
                foreach sink $sinks {
                    set sink_inst [$sink getInst]
                    if {[string match sg13g2_buf_* [[$sink_inst getMaster] getName]]} {
                        lappend next [[$sink_inst findITerm X] getNet]
                        set level [expr {max($level, $depth + 1)}]
                    } else {
                        incr pins
                    }
                }
            }
            set frontier $next
            incr depth
        }
        puts $clone_report "group [string map {\\ {}} [$driver getName]] levels $level pins $pins"
        foreach net $nets {
            lassign $net net_name net_depth fanout
            puts $clone_report "net $net_name level $net_depth fanout $fanout"
        }
    }
}
close $clone_report

# ============================================================================
# Congestion
# ============================================================================

check_routability -allow_congestion -report_file $report_dir/congestion.rpt

save_stage detail_place
