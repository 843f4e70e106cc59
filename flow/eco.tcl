# ----------------------------------------------------------------------------
# eco.tcl : timing repair on the routed design
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
load_design detail_route
set block [ord::get_db_block]
price_power
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Pins and place of every instance, to find what the repair touched
proc layout_state {} {
    set pins   [dict create]
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [$inst getLocation]
    }
    foreach net [[ord::get_db_block] getNets] {
        set terms {}
        foreach iterm [$net getITerms] {
            lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return [list $pins $places]
}

# ============================================================================
# Timing on the routed wires
# ============================================================================

# The extracted wires time the repair. Sign-off reads the slow corner with
# more capacitance than the rules' nominal values, and the fast with less, so
# setup keeps a margin for that, or each corner reads its own scaled copy.
proc read_routed_parasitics {name} {
    global build_dir platform_dir project_dir setup_corner hold_corner
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/$name.spef
    if {!$::eco_rc_corners} {
        read_spef $build_dir/$name.spef
        return
    }
    foreach corner [list $setup_corner $hold_corner] scale [list $::slow_rc_scale $::fast_rc_scale] {
        exec python3 $project_dir/flow/spef_corner.py $build_dir/$name.spef $build_dir/${name}_$corner.spef \
            --capacitance $scale
        read_spef -corner $corner $build_dir/${name}_$corner.spef
    }
}

define_process_corner -ext_model_index 0 X
read_routed_parasitics eco_routed
set report_file $report_dir/eco.rpt
set report [open $report_file w]
puts $report "before repair"
close $report
report_worst_slack -max -digits 3 >> $report_file
report_tns         -max -digits 3 >> $report_file
report_worst_slack -min -digits 3 >> $report_file

lassign [layout_state] pins_before places_before

# ============================================================================
# Repair
# ============================================================================

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
pad_macro_hold 1
repair_timing -hold -hold_margin $eco_hold_margin
mend_macro_hold ""
mend_scan_hold ""
pad_macro_hold 0
read_sdc $sdc_file
detailed_placement
check_placement -report_file_name $report_dir/eco_placement.rpt

# Every net whose pins changed, or that reaches a cell that moved, loses its
# wires and is routed again. The repair already strips the nets that it
# edits, so this catches what legalization moved.
lassign [layout_state] pins_after places_after
set moved [dict create]
dict for {name place} $places_after {
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
        dict set moved $name 1
    }
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name    [$net getName]
    set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]}]
    if {!$touched} {
        foreach iterm [$net getITerms] {
            if {[dict exists $moved [[$iterm getInst] getName]]} {
                set touched 1
                break
            }
        }
    }
    if {$touched && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: [dict size $moved] cells moved or added, $rerouted more nets stripped of their wires"
global_route -end_incremental

# ============================================================================
# Routing
# ============================================================================

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $report_dir/eco_drc.rpt -verbose 1
check_antennas -report_file $report_dir/eco_antennas.rpt
global_connect

save_stage eco

# ============================================================================
# Reports
# ============================================================================

read_routed_parasitics eco
set report [open $report_file a]
puts $report "after repair: [dict size $moved] cells moved or added, $rerouted more nets stripped of their wires"
close $report
report_worst_slack -max -digits 3 >> $report_file
report_tns         -max -digits 3 >> $report_file
report_worst_slack -min -digits 3 >> $report_file
report_tns         -min -digits 3 >> $report_file
report_design_area                >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_checks -path_delay max -scenes $setup_corner -group_path_count 20 -sort_by_slack -format full -digits 3 \
    > $report_dir/eco_paths.rpt
report_checks -path_delay min -scenes $hold_corner -group_path_count 20 -sort_by_slack -format full -digits 3 \
    >> $report_dir/eco_paths.rpt
