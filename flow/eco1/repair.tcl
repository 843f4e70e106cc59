# ----------------------------------------------------------------------------
# repair.tcl : timing repair of the ECO's own cells on the routed layout
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. settings.tcl]
set ::clock_tree_built 1
load_design splice
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
}
read_spef $build_dir/splice.spef

# The released cells are held, so the repair sizes and buffers only what the splice added.
set released [dict create]
set release_file [open $build_dir/release_cells.txt]
foreach name [split [read $release_file] \n] {
    if {$name ne ""} {
        dict set released $name 1
    }
}
close $release_file
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} {
        lappend held $inst
        $inst setDoNotTouch 1
    }
}

# Pins and place of every instance, to find what the repair touched
proc layout_state {} {
    set pins   [dict create]
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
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

set report_file $report_dir/repair.rpt
set report [open $report_file w]
puts $report "before repair"
close $report
report_worst_slack -max -digits 3 >> $report_file
report_worst_slack -min -digits 3 >> $report_file
lassign [layout_state] pins_before places_before

# ============================================================================
# Repair
# ============================================================================

# Sign-off reads the slow corner with 12% more capacitance than the extraction, so setup keeps a margin.
set setup_margin 0.15
set hold_margin  0.05

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
repair_timing -hold -hold_margin $hold_margin
read_sdc $sdc_file

set held_status [dict create]
foreach inst $held {
    $inst setDoNotTouch 0
    dict set held_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus [dict get $held_status [$inst getName]]
}
check_placement -report_file_name $report_dir/repair_placement.rpt

# Every net whose pins changed, or that reaches a cell that moved or changed size, is routed again.
lassign [layout_state] pins_after places_after
set changed [dict create]
dict for {name place} $places_after {
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
        dict set changed $name 1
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
            if {[dict exists $changed [[$iterm getInst] getName]]} {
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
set report [open $report_file a]
puts $report [format "%-28s %6d" "cells added or resized" [dict size $changed]]
puts $report [format "%-28s %6d" "nets rerouted" $rerouted]
close $report
global_route -end_incremental

# ============================================================================
# Routing
# ============================================================================

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $report_dir/repair_drc.rpt -verbose 1
check_antennas -report_file $report_dir/repair_antennas.rpt
global_connect

save_stage eco

# ============================================================================
# Reports
# ============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/repair.spef
read_spef  $build_dir/repair.spef
set report [open $report_file a]
puts $report "after repair"
close $report
report_worst_slack -max -digits 3 >> $report_file
report_tns         -max -digits 3 >> $report_file
report_worst_slack -min -digits 3 >> $report_file
report_tns         -min -digits 3 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_checks -path_delay max -scenes $setup_corner -group_path_count 10 -sort_by_slack -format full -digits 3 \
    > $report_dir/repair_paths.rpt
report_checks -path_delay min -scenes $hold_corner -group_path_count 10 -sort_by_slack -format full -digits 3 \
    >> $report_dir/repair_paths.rpt
