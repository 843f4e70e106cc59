# ----------------------------------------------------------------------------
# spare_cells.tcl : spare clusters for metal-only ECOs
# ----------------------------------------------------------------------------

# Sourced by the stitch stage ahead of its chains, so that the spare flops join them.
set dbu [$block getDbUnitsPerMicron]
set db  [ord::get_db]

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc spare_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    return $net
}

# ============================================================================
# Cluster centres
# ============================================================================

# Registers, macros with their halo and the keep-outs go to the site search. The first centre is the middle of
# the write and tap channel between the bank rows.
set banks  {}
set sites_in  $build_dir/spare_sites.in
set sites_out $build_dir/spare_sites.out
set file [open $sites_in w]
set core [$block getCoreArea]
puts $file "core [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]"
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $file "blocked [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}
set registers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box    [$inst getBBox]
    if {[$master isBlock]} {
        puts $file [format "macro %.3f %.3f %.3f %.3f" [expr {[microns [$box xMin]] - $macro_halo}] \
            [expr {[microns [$box yMin]] - $macro_halo}] [expr {[microns [$box xMax]] + $macro_halo}] \
            [expr {[microns [$box yMax]] + $macro_halo}]]
        if {[$master getName] eq $history_cell} {
            lappend banks $box
        }
    } elseif {[regexp {^sg13g2_s?df} [$master getName]]} {
        puts $file [format "register %.3f %.3f" [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        incr registers
    }
}
if {[llength $banks] != 4} {
    error "spare_cells: expected 4 history banks, found [llength $banks]"
}
set bank_boxes [lsort -real -index 1 [lmap box $banks {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]]
set channel_bottom [microns [tcl::mathfunc::max [lindex $bank_boxes 0 3] [lindex $bank_boxes 1 3]]]
set channel_top    [microns [tcl::mathfunc::min [lindex $bank_boxes 2 1] [lindex $bank_boxes 3 1]]]
set bank_left      [microns [tcl::mathfunc::min {*}[lmap box $bank_boxes {lindex $box 0}]]]
set bank_right     [microns [tcl::mathfunc::max {*}[lmap box $bank_boxes {lindex $box 2}]]]
puts $file [format "first %.3f %.3f" [expr {($bank_left + $bank_right) / 2.0}] \
    [expr {($channel_bottom + $channel_top) / 2.0}]]
close $file

puts [exec python3 $project_dir/flow/spare_sites.py $sites_in $sites_out --reach $spare_aim]
set centres {}
set file [open $sites_out r]
foreach line [split [string trim [read $file]] "\n"] {
    lappend centres $line
}
close $file

# ============================================================================
# Clusters
# ============================================================================

# Each cluster sits on two rows about its centre. The gates' inputs are held low and the flops' resets high by
# ties of at most eight loads each.
set lower_row {flop_0 sg13g2_sdfrbp_1 nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1 nor2_0 sg13g2_nor2_1
               nor2_1 sg13g2_nor2_1 inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1 tielo_0 sg13g2_tielo
               tiehi_0 sg13g2_tiehi}
set upper_row {flop_1 sg13g2_sdfrbp_1 mux2_0 sg13g2_mux2_1 a21o_0 sg13g2_a21o_1 buf_0 sg13g2_buf_4
               tielo_1 sg13g2_tielo tielo_2 sg13g2_tielo}
set ties      {tielo_0 {nand2_0 A nand2_0 B nand2_1 A nand2_1 B nor2_0 A nor2_0 B nor2_1 A nor2_1 B}
               tielo_1 {inv_0 A inv_1 A mux2_0 A0 mux2_0 A1 mux2_0 S a21o_0 A1 a21o_0 A2 a21o_0 B1}
               tielo_2 {buf_0 A flop_0 D flop_1 D}
               tiehi_0 {flop_0 RESET_B flop_1 RESET_B}}
set tie_pins  {sg13g2_tielo L_LO sg13g2_tiehi L_HI}

set clock_net  [[$block findBTerm clk] getNet]
if {$clock_net eq "NULL"} {
    error "spare_cells: clk has no net"
}

# Placement has already buffered scan_en, and repairs leave its port net alone, so the spare flops take the
# enable from the nearest leaf of that tree that has room for two more loads within the kit's fanout of 8.
set enable_leaves {}
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL" || [$enable getNet] eq "NULL" || ![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    lappend enable_leaves [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [$enable getNet]]
}

proc enable_net_near {x y} {
    global enable_leaves
    set nearest [lsort -real -index 0 [lmap leaf $enable_leaves {
        list [expr {hypot([lindex $leaf 0] - $x, [lindex $leaf 1] - $y)}] [lindex $leaf 2]
    }]]
    foreach candidate $nearest {
        set net [lindex $candidate 1]
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads <= 6 && [llength [$net getBTerms]] == 0} {
            return $net
        }
    }
    error "spare_cells: no scan_en leaf with room near $x $y"
}

# The row that holds a span at a height, with its site grid
proc row_at {y x_from x_to} {
    global block
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] <= $y && $y < [$box yMax] && [$box xMin] <= $x_from && $x_to <= [$box xMax]} {
            return $row
        }
    }
    return ""
}

proc row_width {cells} {
    global db
    set width 0
    foreach {role master} $cells {
        incr width [[$db findMaster $master] getWidth]
    }
    return $width
}

set placed_boxes {}
set report [open $report_dir/spare_cells.rpt w]
puts $report [format "%-8s %10s %10s" cluster x_um y_um]
set index 0
foreach centre $centres {
    lassign $centre centre_x centre_y
    set name [format spare_%02d $index]
    set x_mid [expr {round($centre_x * $dbu)}]
    set y_mid [expr {round($centre_y * $dbu)}]
    set span  [expr {max([row_width $lower_row], [row_width $upper_row])}]
    set x_from [expr {$x_mid - $span / 2}]

    # A cluster that would meet an earlier one moves by two rows at a time, up or down.
    set cluster_box {}
    foreach shift {0 2 -2 4 -4 6 -6} {
        set first_row [row_at [expr {$y_mid + $shift * round($row_height * $dbu)}] $x_from [expr {$x_from + $span}]]
        if {$first_row eq ""} {
            continue
        }
        set second_row [row_at [expr {[[$first_row getBBox] yMax] + 1}] $x_from [expr {$x_from + $span}]]
        if {$second_row eq ""} {
            continue
        }
        set box [list $x_from [[$first_row getBBox] yMin] [expr {$x_from + $span}] [[$second_row getBBox] yMax]]
        set clear 1
        foreach other $placed_boxes {
            if {[lindex $box 0] < [lindex $other 2] && [lindex $other 0] < [lindex $box 2] &&
                [lindex $box 1] < [lindex $other 3] && [lindex $other 1] < [lindex $box 3]} {
                set clear 0
            }
        }
        if {$clear} {
            set cluster_box $box
            break
        }
    }
    if {$cluster_box eq ""} {
        error "spare_cells: no clear pair of rows for $name at $centre"
    }
    lappend placed_boxes $cluster_box

    foreach row [list $first_row $second_row] cells [list $lower_row $upper_row] {
        set origin [[$row getBBox] xMin]
        set site   [[$row getSite] getWidth]
        set x [expr {$origin + int(ceil(($x_from - $origin) / double($site))) * $site}]
        foreach {role master_name} $cells {
            set inst [odb::dbInst_create $block [$db findMaster $master_name] ${name}_$role]
            $inst setOrient [$row getOrient]
            $inst setLocation $x [[$row getBBox] yMin]
            $inst setPlacementStatus FIRM
            incr x [[$inst getMaster] getWidth]
        }
    }

    # Ties
    foreach {tie loads} $ties {
        set tie_inst [$block findInst ${name}_$tie]
        set net [spare_net ${name}_${tie}_net]
        [$tie_inst findITerm [dict get $tie_pins [[$tie_inst getMaster] getName]]] connect $net
        foreach {role pin} $loads {
            [[$block findInst ${name}_$role] findITerm $pin] connect $net
        }
        $net setDoNotTouch 1
    }

    # Flops on the clk tree and the scan enable; the stitch below links them into the clk chains.
    set enable_net [enable_net_near $x_mid $y_mid]
    foreach role {flop_0 flop_1} {
        set flop [$block findInst ${name}_$role]
        [$flop findITerm CLK] connect $clock_net
        [$flop findITerm SCE] connect $enable_net
    }

    # The gates and ties are kept from repair, which would remove cells without loads. The flops stay free,
    # since the tree builder stops on a kept register.
    foreach {role master_name} [concat $lower_row $upper_row] {
        if {![string match flop_* $role]} {
            [$block findInst ${name}_$role] setDoNotTouch 1
        }
    }

    puts $report [format "%-8s %10.2f %10.2f" $name $centre_x $centre_y]
    incr index
}
close $report
global_connect
puts "spare_cells: $index clusters for $registers registers within $spare_aim um"
