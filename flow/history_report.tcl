# ----------------------------------------------------------------------------
# history_report.tcl : history SRAM read, address and hold slack
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# The stage comes from RRE_HISTORY_STAGE. The finished layout is timed on its extracted wires.
set history_stage $::env(RRE_HISTORY_STAGE)
if {$history_stage in {clock_tree global_route detail_route eco finish}} {
    set ::clock_tree_built 1
}
load_design $history_stage
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$history_stage eq "finish"} {
    read_spef $build_dir/finish.spef
} else {
    estimate_parasitics -placement
}

set banks [get_cells -filter "ref_name == $history_cell" *]
if {[llength $banks] != 4} {
    error "history_report: expected 4 instances of $history_cell, found [llength $banks]"
}
set clock_pins   [get_pins -of_objects $banks -filter "name == A_CLK || name == B_CLK"]
set read_pins    [get_pins -of_objects $banks -filter "name =~ B_DOUT*"]
set address_pins [get_pins -of_objects $banks -filter "direction == input && name =~ B_*"]
set write_pins   [get_pins -of_objects $banks -filter "direction == input && name =~ A_*"]

proc worst_of {kind scene args} {
    set paths [find_timing_paths -path_delay $kind -scenes $scene -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {[llength $paths] == 0} {
        return [list "" "" ""]
    }
    set path [lindex $paths 0]
    return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                 [get_full_name [get_property $path endpoint]]]
}

set report [open $report_dir/history_$history_stage.rpt w]
puts $report "history stage $history_stage period $clock_period"
foreach {label kind scene selection} [list \
        read_setup_slow      max $setup_corner [list -through $read_pins] \
        address_setup_slow   max $setup_corner [list -to $address_pins] \
        write_setup_slow     max $setup_corner [list -to $write_pins] \
        address_hold_slow    min $setup_corner [list -to $address_pins] \
        address_hold_fast    min $hold_corner  [list -to $address_pins] \
        write_hold_slow      min $setup_corner [list -to $write_pins] \
        write_hold_fast      min $hold_corner  [list -to $write_pins] \
        capture_hold_slow    min $setup_corner [list -through $read_pins] \
        capture_hold_fast    min $hold_corner  [list -through $read_pins]] {
    lassign [worst_of $kind $scene {*}$selection] slack start end
    if {$slack eq ""} {
        error "history_report: no $label path"
    }
    puts $report [format "%-20s %8.3f  %s -> %s" $label $slack $start $end]
}

close $report

# The worst read in full, with the clock latency of the bank and of the capture flop
report_checks -path_delay max -scenes $setup_corner -through $read_pins -format full -digits 3 \
    >> $report_dir/history_$history_stage.rpt
