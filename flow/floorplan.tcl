# ----------------------------------------------------------------------------
# floorplan.tcl : outline, macros, keep-outs, rows and pins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
load_design synth
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc instances_of {master_name} {
    set found [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            dict set found [$inst getName] $inst
        }
    }
    set sorted {}
    foreach name [lsort -dictionary [dict keys $found]] {
        lappend sorted [dict get $found $name]
    }
    return $sorted
}

# ============================================================================
# Outline and rows
# ============================================================================

set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set core_urx    [expr {$core_llx + $core_width}]
set core_ury    [expr {$core_lly + $core_height}]
set die_width   [format %.3f [expr {$target_aspect * $die_height}]]
if {$core_urx > $die_width - 5.0 || $core_ury > $die_height - 5.0} {
    error "floorplan: the core $core_width x $core_height um leaves under 5 um to the die's edge"
}

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]

# The platform's tracks miss the cells' grid, so signal layers follow the site
# width across and the row pitch's ninth along.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ============================================================================
# History banks
# ============================================================================

# The lower row is mirrored so that its pins face north, the upper row faces
# south, and both pin rows open on the channel between them.
set banks [instances_of $history_cell]
if {[llength $banks] != 4} {
    error "floorplan: expected 4 instances of $history_cell, found [llength $banks]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width  [expr {[$bank_master getWidth]  / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]

set column_x        [list $core_llx [snap [expr {$core_llx + $bank_width + $bank_gap}] $site_width]]
set channel_bottom  [expr {$core_lly + [snap [expr {$bank_height + $macro_halo}] $row_height]}]
set channel_top     [expr {$channel_bottom + $channel_rows * $row_height}]
set upper_y         [snap [expr {$channel_top + $macro_halo}] 0.01]
set bank_places     [list [list [lindex $column_x 0] $core_lly MX] \
                          [list [lindex $column_x 1] $core_lly MX] \
                          [list [lindex $column_x 0] $upper_y  R0] \
                          [list [lindex $column_x 1] $upper_y  R0]]

foreach bank $banks place $bank_places {
    lassign $place x y orientation
    place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orientation -exact
    $bank setPlacementStatus FIRM
}
set bank_block_urx [expr {[lindex $column_x 1] + $bank_width}]
set bank_block_ury [expr {$upper_y + $bank_height}]

# ============================================================================
# Parameter memory
# ============================================================================

# Flush with the north edge of the core, pins facing south over the engine.
set params [instances_of $param_cell]
if {[llength $params] != 1} {
    error "floorplan: expected 1 instance of $param_cell, found [llength $params]"
}
set param        [lindex $params 0]
set param_width  [expr {[[$param getMaster] getWidth]  / double($dbu)}]
set param_height [expr {[[$param getMaster] getHeight] / double($dbu)}]
set param_y      [expr {$core_ury - $param_height}]
place_macro -macro_name [$param getName] -location [list $core_llx $param_y] -orientation R0 -exact
$param setPlacementStatus FIRM
set param_urx [expr {$core_llx + $param_width}]

# ============================================================================
# Keep-outs
# ============================================================================

# The kit's cells carry their own well ties, so the rows get no tap cells; the
# rows under each macro and its halo are cut instead.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

foreach macro [concat $banks $params] {
    set box [$macro getBBox]
    set llx [expr {max($core_llx, [$box xMin] / double($dbu) - $macro_halo)}]
    set lly [expr {max($core_lly, [$box yMin] / double($dbu) - $macro_halo)}]
    set urx [expr {min($core_urx, [$box xMax] / double($dbu) + $macro_halo)}]
    set ury [expr {min($core_ury, [$box yMax] / double($dbu) + $macro_halo)}]
    create_blockage -region [list $llx $lly $urx $ury]
}

# The gap between the bank columns is left to wires from the channel northwards.
set gap_llx [expr {$core_llx + $bank_width}]
set gap_urx [lindex $column_x 1]
create_blockage -region [list $gap_llx $core_lly $gap_urx $channel_bottom]
create_blockage -region [list $gap_llx $channel_top $gap_urx $bank_block_ury]

# ============================================================================
# Pins
# ============================================================================

proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach port [get_ports -quiet $pattern] {
            lappend group [get_full_name $port]
        }
        lappend names {*}[lsort -dictionary $group]
    }
    return $names
}

# Spreads the ports evenly along one edge between two coordinates.
proc place_pin_row {names edge from to layer} {
    global die_width die_height
    set count [llength $names]
    if {$count == 0} {
        error "floorplan: no ports for the $edge edge between $from and $to"
    }
    set pitch [expr {($to - $from) / double($count)}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $pitch}]
        switch $edge {
            north { set location [list $along $die_height] }
            south { set location [list $along 0] }
            west  { set location [list 0 $along] }
            east  { set location [list $die_width $along] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
    return $pitch
}

set die_centre_x [expr {$die_width / 2.0}]

# Sample input at the channel's west mouth
set smp_ports [ports_matching {smp_valid smp_data* smp_chan* smp_ready}]
place_pin_row $smp_ports west [expr {$channel_bottom + 2}] [expr {$channel_top - 2}] $pin_layer_ew

# Output on the east edge, across the south half where the summation ends
set out_ports [ports_matching {out_valid out_data*}]
place_pin_row $out_ports east [expr {$core_lly + 0.1 * $core_height}] [expr {$core_lly + 0.45 * $core_height}] $pin_layer_ew

# Clock and reset at the centre of the north edge
place_pin_row [ports_matching $centre_pins] north [expr {$die_centre_x - 6}] [expr {$die_centre_x + 6}] $pin_layer_ns

# Feedback just east of the parameter memory, AXI further east
set fb_ports  [ports_matching {fb_valid fb_data* fb_ready}]
place_pin_row $fb_ports north [expr {$param_urx + $pin_clearance}] [expr {$die_centre_x - 12}] $pin_layer_ns
set axi_ports [ports_matching {axi_clk axi_rst_n s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*}]
place_pin_row $axi_ports north [expr {$die_centre_x + 12}] [expr {$core_urx - $pin_clearance}] $pin_layer_ns

# Scan on the south edge east of the bank block
set scan_ports [ports_matching {scan_en scan_mode scan_in* scan_out*}]
set scan_from  [expr {$bank_block_urx + 2 * $pin_clearance}]
place_pin_row $scan_ports south $scan_from [expr {$scan_from + 10.0 * [llength $scan_ports]}] $pin_layer_ns

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "floorplan: ports without a place: [lrange $unplaced 0 9]"
}

# ============================================================================
# Reports
# ============================================================================

set macro_area 0.0
set cell_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {$core_width * $core_height}]
set report [open $report_dir/floorplan.rpt w]
puts $report [format "%-20s %10.2f x %.2f um" die $die_width $die_height]
puts $report [format "%-20s %10.2f x %.2f um (aspect %.3f)" core $core_width $core_height [expr {$core_width / $core_height}]]
puts $report [format "%-20s %10.0f um2" cell_area $cell_area]
puts $report [format "%-20s %10.0f um2" macro_area $macro_area]
puts $report [format "%-20s %10.2f %% (target %.1f %%)" utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $target_util]
puts $report [format "%-20s %10.2f .. %.2f um" channel $channel_bottom $channel_top]
foreach macro [concat $banks $params] {
    set box [$macro getBBox]
    puts $report [format "%-20s %s %s %.2f %.2f %.2f %.2f" macro [$macro getName] [$macro getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $report

save_stage floorplan
