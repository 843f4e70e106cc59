# ----------------------------------------------------------------------------
# clock_tree.tcl : clock and scan enable trees, then timing repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
load_design detail_place
set block [ord::get_db_block]
set power_priced [price_power]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Every net from a clock or scan port down to its loads, through buffers,
# inverters and clock gates.
proc nets_below {port_name} {
    set block [ord::get_db_block]
    set top   [$block findNet [get_full_name [get_nets -of_objects [get_ports $port_name]]]]
    set nets  {}
    set frontier [list $top]
    while {[llength $frontier] > 0} {
        set next {}
        foreach net $frontier {
            lappend nets $net
            foreach load [loads_of $net] {
                set master [[[$load getInst] getMaster] getName]
                if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                    set out [[$load getInst] findITerm Y]
                    if {$out eq "NULL"} {
                        set out [[$load getInst] findITerm X]
                    }
                } elseif {[string match sg13g2_*gcp_* $master] && [[$load getMTerm] getName] eq "CLK"} {
                    set out [[$load getInst] findITerm GCLK]
                } else {
                    continue
                }
                if {[$out getNet] ne "NULL"} {
                    lappend next [$out getNet]
                }
            }
        }
        set frontier $next
    }
    return $nets
}

# ============================================================================
# Port buffers
# ============================================================================

# Every switching port meets a buffer of its own, which later repairs keep.
# Clock inputs and the scan controls, constant in every mode, get none.
buffer_ports -inputs -outputs
detailed_placement

# ============================================================================
# Clock trees
# ============================================================================

set_cts_config -sink_clustering_size $cts_cluster_size
set tree_options {}
if {$cts_max_slew ne ""} {
    lappend tree_options -max_slew $cts_max_slew
}
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew {*}$tree_options

# The builder puts the SRAM clock pins on leaves of the register tree, at the
# registers' depth. Each must hang on a leaf buffer of its own clock's tree.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {A_CLK B_CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set driver [driver_of [$iterm getNet]]
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
            error "clock_tree: [$inst getName]/$pin is not on a leaf of the tree"
        }
        lappend macro_clock_pins "[$inst getName]/$pin"
    }
}

lift_macro_clocks $macro_clock_lift

# ============================================================================
# Constraints behind the tree
# ============================================================================

# Port budgets count from the mean clock arrival once the tree stands, so the
# SDC is read again now.
set ::clock_tree_built 1
read_sdc $sdc_file

# ============================================================================
# Timing repair
# ============================================================================

proc keep_spare_flops {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
}

# The spare flops, free until the tree stood, are kept from every repair from here on where the layout asks so, as
# their gates and ties already are.
if {$spare_flops_kept eq "tree"} {
    keep_spare_flops
}

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $tree_setup_margin -skip_pin_swap

# Power recovery resizes and removes cells, so the spare flops are kept from it at the latest. Recovery then gives
# slack to power and area down to the floor that later ECOs keep.
if {$power_priced} {
    keep_spare_flops
    if {$power_recovery > 0} {
        repair_timing -recover_power $power_recovery -setup_margin $power_slack_floor
    }
} elseif {$power_recovery > 0} {
    keep_spare_flops
    repair_timing -recover_power $power_recovery -setup_margin $power_slack_floor
}

# The shift paths from each scan flop to the next are timed only with scan_en
# free, and hold repair must see them too. The hold margin of 0.1 ns covers the
# SRAMs' input hold, which the wires after routing move most.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
pad_macro_hold 1
repair_timing -hold -hold_margin $tree_hold_margin
mend_macro_hold -placement
mend_scan_hold -placement
pad_macro_hold 0
read_sdc $sdc_file

detailed_placement
check_placement -report_file_name $report_dir/clock_tree_placement.rpt
estimate_parasitics -placement
if {$power_priced} {
    report_workload_power $report_dir/clock_tree_power.rpt
}

# ============================================================================
# Reports
# ============================================================================

set report_file $report_dir/clock_tree.rpt
report_worst_slack -max -digits 3                       >  $report_file
report_tns         -max -digits 3                       >> $report_file
report_worst_slack -min -digits 3                       >> $report_file
report_tns         -min -digits 3                       >> $report_file
foreach corner [list $setup_corner $hold_corner] {
    report_checks -path_delay min -scenes $corner -group_path_count 1 -format end >> $report_file
}
report_clock_skew  -digits 3                            >> $report_file
report_clock_latency -digits 3                          >> $report_file
report_design_area                                      >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_checks -path_delay max -scenes $setup_corner -group_path_count 20 -sort_by_slack -format full -digits 3 \
    > $report_dir/clock_tree_paths.rpt
report_checks -path_delay min -scenes $hold_corner -group_path_count 20 -sort_by_slack -format full -digits 3 \
    >> $report_dir/clock_tree_paths.rpt

# SRAM pins against the registers that feed them
file delete $report_dir/clock_tree_macros.rpt
foreach pin $macro_clock_pins {
    set inst_name [file dirname $pin]
    set port      [string index [file tail $pin] 0]
    report_checks -path_delay min -scenes $hold_corner -to [get_pins "$inst_name/${port}_ADDR\\\[0\\\]"] \
        -format full_clock_expanded -digits 3 >> $report_dir/clock_tree_macros.rpt
}

# Largest fanout in each tree, which the kit's limit holds to 8
set report     [open $report_file a]
set over_limit {}
foreach tree {clk axi_clk scan_en} {
    set worst 0
    set nets  [nets_below $tree]
    foreach net $nets {
        set worst [expr {max($worst, [llength [loads_of $net]])}]
    }
    puts $report [format "%-24s %6d nets, largest fanout %d" "tree $tree" [llength $nets] $worst]
    if {$worst > $cts_cluster_size} {
        lappend over_limit $tree
    }
}
close $report
if {[llength $over_limit] > 0} {
    error "clock_tree: a net of $over_limit drives more than $cts_cluster_size loads"
}

save_stage clock_tree
