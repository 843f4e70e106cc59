# ----------------------------------------------------------------------------
# splice.tcl : revision 2 piece spliced into the released routed layout
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. settings.tcl]
set ::clock_tree_built 1
load_design release
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
}

set piece_dir [file normalize $::env(RRE_ECO_PIECE)]
source $piece_dir/taps.tcl
source $piece_dir/cells.tcl
set report_file $report_dir/splice.rpt
set report [open $report_file w]

# ============================================================================
# Lookups
# ============================================================================

proc find_instance {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "splice: no instance $name"
    }
    return $inst
}

proc pin_net {inst_name pin} {
    set net [[[find_instance $inst_name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "splice: $inst_name/$pin is unconnected"
    }
    return $net
}

proc tap_net {tap} {
    lassign $tap kind name pin
    if {$kind eq "net"} {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} {
            error "splice: no net $name"
        }
        return $net
    }
    return [pin_net $name $pin]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Nets whose wires the splice invalidates, rerouted at the end
set touched [dict create]
proc touch {net} {
    global touched
    dict set touched [$net getName] $net
}

# ============================================================================
# Cells of the piece
# ============================================================================

# Every released cell keeps its place. Fill is taken out here and placed again after the new cells.
set released [dict create]
foreach inst [$block getInsts] {
    dict set released [$inst getName] [$inst getPlacementStatus]
}
global_route -start_incremental
remove_fillers
set release_file [open $build_dir/release_cells.txt w]
foreach inst [$block getInsts] {
    puts $release_file [$inst getName]
}
close $release_file

set new_insts {}
set flops {}
set port_pins [dict create]
foreach cell $piece_cells {
    lassign $cell master_name name connections
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "splice: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    lappend new_insts $inst
    if {[string match "sg13g2_sdf*" $master_name]} {
        lappend flops $inst
    }
    foreach {pin target} $connections {
        lassign $target kind net_name
        set iterm [$inst findITerm $pin]
        if {$kind eq "port"} {
            dict lappend port_pins $net_name $iterm
            continue
        }
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
        }
        $iterm connect $net
    }
}
puts $report [format "%-28s %6d" "piece cells" [llength $new_insts]]
puts $report [format "%-28s %6d" "piece registers" [llength $flops]]

# ============================================================================
# Taps
# ============================================================================

# Inputs of the piece join the released nets that the tap table names.
dict for {port tap} $piece_taps {
    set net [tap_net $tap]
    if {![dict exists $port_pins $port]} {
        continue
    }
    foreach iterm [dict get $port_pins $port] {
        $iterm connect $net
    }
    touch $net
}

# The merged read data takes over the D pins of read_data[15:0].
dict for {port load} $piece_loads {
    lassign $load inst_name pin
    set d_pin [[find_instance $inst_name] findITerm $pin]
    set old_net [$d_pin getNet]
    touch $old_net
    $d_pin disconnect
    set net [odb::dbNet_create $block "eco1_read_next_[string map {[ _ ] {}} $port]"]
    $d_pin connect $net
    foreach iterm [dict get $port_pins $port] {
        $iterm connect $net
    }
}
foreach port [dict keys $port_pins] {
    if {![dict exists $piece_taps $port] && ![dict exists $piece_loads $port] &&
        [lsearch -exact {clk clk_pipe rst_n} $port] < 0} {
        error "splice: piece pin $port has no tap"
    }
}

# ============================================================================
# First places
# ============================================================================

# Each new cell starts at the mean of what it connects to: the driver of a released net that it reads, the
# register whose D it drives, and the other new cells, found by repeated averaging. The clamp status crosses the die
# from the sum to the registers, so its net is left out, and each end stays with its own unit.
set new_names [dict create]
foreach inst $new_insts {
    dict set new_names [$inst getName] 1
}
set anchors [dict create]
set links   [dict create]
foreach inst $new_insts {
    set name [$inst getName]
    dict set anchors $name {}
    dict set links $name {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [lsearch -exact {CLK RESET_B SCE SCD} [[$iterm getMTerm] getName]] >= 0 ||
            [string match {u_sum.saturated_s8*} [$net getName]]} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            set other_name [$other_inst getName]
            if {$other_name eq $name} {
                continue
            }
            if {[dict exists $new_names $other_name]} {
                dict lappend links $name $other_name
            } elseif {[$other isOutputSignal] || [string match "eco1_read_next_*" [$net getName]]} {
                # A released cell weighs as four new ones.
                dict lappend anchors $name {*}[lrepeat 4 [inst_centre $other_inst]]
            }
        }
    }
}

set all_anchors {}
dict for {name points} $anchors {
    lappend all_anchors {*}$points
}
proc mean_point {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set count [llength $points]
    return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}
set start_point [mean_point $all_anchors]
set places [dict create]
dict for {name points} $anchors {
    dict set places $name [expr {[llength $points] > 0 ? [mean_point $points] : $start_point}]
}
for {set round 0} {$round < 30} {incr round} {
    set next [dict create]
    dict for {name points} $anchors {
        set neighbours $points
        foreach other [dict get $links $name] {
            lappend neighbours [dict get $places $other]
        }
        dict set next $name [expr {[llength $neighbours] > 0 ? [mean_point $neighbours] : [dict get $places $name]}]
    }
    set places $next
}
foreach inst $new_insts {
    lassign [dict get $places [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# ============================================================================
# Clock, reset and scan enable of the new registers
# ============================================================================

proc clock_root {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
                ([llength [$driver getITerms]] <= 4 || [[$iterm getMTerm] getName] eq "CLK")} {
                set input [$iterm getNet]
            }
        }
        if {$input eq ""} {
            return ""
        }
        set net $input
    }
    return ""
}

proc group_centre {insts} {
    set points {}
    foreach inst $insts {
        lappend points [inst_centre $inst]
    }
    return [mean_point $points]
}

# New leaves hang on the branch nets that feed the leaves of released registers of the same unit and clock, with
# the cell of those leaves, so that they sit at their level of the tree. The nearest branch with room takes each.
proc hang_on_tree {flops clock_net_name references} {
    global report
    set block [ord::get_db_block]
    set centre [group_centre $flops]
    set branches [dict create]
    set leaf_master ""
    foreach inst [$block getInsts] {
        if {![string match $references [$inst getName]] || [$inst findITerm CLK] eq "NULL" ||
            [[$inst findITerm CLK] getNet] eq "NULL"} {
            continue
        }
        set leaf_cell [net_driver [[$inst findITerm CLK] getNet]]
        if {$leaf_cell eq "NULL"} {
            continue
        }
        if {$leaf_master eq ""} {
            set leaf_master [$leaf_cell getMaster]
        }
        if {[$leaf_cell getMaster] ne $leaf_master} {
            continue
        }
        foreach iterm [$leaf_cell getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set branch [$iterm getNet]
                dict set branches [$branch getName] $branch
            }
        }
    }
    if {$leaf_master eq ""} {
        error "splice: no leaf of $references found"
    }

    # Flops in order of x, cut into groups of at most six
    set leaves [expr {([llength $flops] + 5) / 6}]
    set ordered [lsort -command {apply {{a b} {
        expr {[lindex [inst_centre $a] 0] - [lindex [inst_centre $b] 0]}}}} $flops]
    set per_leaf [expr {([llength $flops] + $leaves - 1) / $leaves}]
    set created {}
    for {set index 0} {$index < $leaves} {incr index} {
        set members [lrange $ordered [expr {$index * $per_leaf}] [expr {($index + 1) * $per_leaf - 1}]]
        set here [group_centre $members]
        set best ""
        dict for {name branch} $branches {
            if {[sink_count $branch] >= 8} {
                continue
            }
            set far [distance [inst_centre [net_driver $branch]] $here]
            if {$best eq "" || $far < [lindex $best 0]} {
                set best [list $far $branch]
            }
        }
        if {$best eq ""} {
            error "splice: no branch of $references has room for a leaf"
        }
        set branch_net [lindex $best 1]
        set name "eco1_clkbuf_leaf_${index}_$clock_net_name"
        set buffer [odb::dbInst_create $block $leaf_master $name]
        set net [odb::dbNet_create $block "eco1_clknet_leaf_${index}_$clock_net_name"]
        $net setSigType CLOCK
        foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $branch_net
            } elseif {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        foreach flop $members {
            [$flop findITerm CLK] connect $net
        }
        # The leaf stands beside its branch buffer, so that the branch net gains only an input pin and the
        # released leaves on it keep their arrival. The leaf's own net carries the distance to the registers.
        lassign [inst_centre [net_driver $branch_net]] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        touch $branch_net
        lappend created $buffer
        puts $report [format "%-28s %s (%s), %d registers, on %s (%d sinks)" "new leaf" $name \
            [$leaf_master getName] [llength $members] [$branch_net getName] [sink_count $branch_net]]
    }
    return $created
}

set csr_flops {}
set sum_flops {}
foreach flop $flops {
    if {[string match "u_sum.*" [$flop getName]]} {
        lappend sum_flops $flop
    } else {
        lappend csr_flops $flop
    }
}
set clock_cells [concat [hang_on_tree $csr_flops clk {u_csr.*}] [hang_on_tree $sum_flops clk_pipe {u_sum.out_*}]]
lappend new_insts {*}$clock_cells

# Reset and scan enable: the nearest released net of the same signal with fewer than eight loads. A net counts as
# that signal only where its buffer and inverter chain leads back, with the same polarity, to the source that
# drives the named reference pin. This keeps out the tie trees of the registers without a reset.
proc signal_source {net} {
    set inversions 0
    for {set depth 0} {$depth < 40} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list "port [$bterm getName]" [expr {$inversions % 2}]]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return [list none 0]
        }
        set master [[$driver getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            foreach iterm [$driver getITerms] {
                if {[$iterm isOutputSignal]} {
                    return [list "cell [$driver getName]/[[$iterm getMTerm] getName]" [expr {$inversions % 2}]]
                }
            }
        }
        if {[string match "sg13g2_inv*" $master]} {
            incr inversions
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return [list none 0]
}

proc nets_like {reference_inst pin} {
    set reference_net [[[find_instance $reference_inst] findITerm $pin] getNet]
    set wanted [signal_source $reference_net]
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {[dict exists $nets [$net getName]]} {
            continue
        }
        if {[signal_source $net] eq $wanted} {
            dict set nets [$net getName] $net
        }
    }
    return [list $wanted [dict values $nets]]
}

proc join_nearest {flops pin nets label} {
    global report
    set used [dict create]
    foreach flop $flops {
        set here [inst_centre $flop]
        set best ""
        foreach net $nets {
            if {[sink_count $net] >= 8 || [net_driver $net] eq "NULL"} {
                continue
            }
            set far [distance [inst_centre [net_driver $net]] $here]
            if {$best eq "" || $far < [lindex $best 0]} {
                set best [list $far $net]
            }
        }
        if {$best eq ""} {
            error "splice: no $label net with room for [$flop getName]"
        }
        set net [lindex $best 1]
        [$flop findITerm $pin] connect $net
        touch $net
        dict incr used [$net getName]
    }
    dict for {name count} $used {
        puts $report [format "%-28s %s +%d" "$label net" $name $count]
    }
}

lassign [nets_like u_csr.stale_flag\$_DFF_PP0_ RESET_B] reset_source reset_nets
lassign [nets_like u_csr.stale_flag\$_DFF_PP0_ SCE] enable_source enable_nets
puts $report [format "%-28s %s, %d nets" "reset source" $reset_source [llength $reset_nets]]
puts $report [format "%-28s %s, %d nets" "scan enable source" $enable_source [llength $enable_nets]]
join_nearest $flops RESET_B $reset_nets reset
join_nearest $flops SCE $enable_nets "scan enable"

# ============================================================================
# Scan chains
# ============================================================================

# Each group of new registers is stitched into the nearest clk chain, between two released registers of that chain
# where the second's SCD is the first's Q. The chain stays in the clk domain and keeps its ends.
proc stitch_group {flops} {
    global report
    set centre [group_centre $flops]
    set best ""
    foreach inst [[ord::get_db_block] getInsts] {
        set scd [$inst findITerm SCD]
        if {$scd eq "NULL" || [$scd getNet] eq "NULL"} {
            continue
        }
        set previous [net_driver [$scd getNet]]
        if {$previous eq "NULL" || [$previous findITerm SCD] eq "NULL"} {
            continue
        }
        if {[clock_root [[$inst findITerm CLK] getNet]] ne "clk" ||
            [clock_root [[$previous findITerm CLK] getNet]] ne "clk"} {
            continue
        }
        set far [expr {[distance [inst_centre $inst] $centre] + [distance [inst_centre $previous] $centre]}]
        if {$best eq "" || $far < [lindex $best 0]} {
            set best [list $far $previous $inst]
        }
    }
    if {$best eq ""} {
        error "splice: no clk chain link found"
    }
    lassign $best far previous next

    # Shortest walk from the first register through the group
    set order {}
    set here [inst_centre $previous]
    set left $flops
    while {[llength $left] > 0} {
        set pick ""
        foreach flop $left {
            set far [distance [inst_centre $flop] $here]
            if {$pick eq "" || $far < [lindex $pick 0]} {
                set pick [list $far $flop]
            }
        }
        set flop [lindex $pick 1]
        lappend order $flop
        set here [inst_centre $flop]
        set left [lsearch -all -inline -not -exact $left $flop]
    }

    set link_net [[$next findITerm SCD] getNet]
    [$next findITerm SCD] disconnect
    set source $link_net
    foreach flop $order {
        [$flop findITerm SCD] connect $source
        touch $source
        set source [[$flop findITerm Q] getNet]
    }
    [$next findITerm SCD] connect $source
    touch $source
    puts $report [format "%-28s %s -> %d registers -> %s" "chain link" [$previous getName] [llength $order] \
        [$next getName]]
}

stitch_group $csr_flops
stitch_group $sum_flops

# The chain report of the release, with each chain traced again in the spliced netlist
# A link can reach its scan input through the fanout buffers of the register's own net, six deep in one layout,
# so the trace follows up to twelve buffers.
proc next_scan_load {net} {
    set frontier [list $net]
    for {set depth 0} {$depth < 12 && [llength $frontier] > 0} {incr depth} {
        set next {}
        foreach current $frontier {
            foreach bterm [$current getBTerms] {
                if {[string match "scan_out*" [$bterm getName]]} {
                    return [list port [$bterm getName]]
                }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SCD"} {
                    return [list flop $inst]
                }
                set master [[$inst getMaster] getName]
                if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend next [$out getNet]
                        }
                    }
                }
            }
        }
        set frontier $next
    }
    return {}
}

proc write_chain_report {release_report path} {
    set block [ord::get_db_block]
    set source [open $release_report]
    set lines [split [string trimright [read $source]] \n]
    close $source
    set out [open $path w]
    puts $out [lindex $lines 0]
    foreach line [lrange $lines 1 end] {
        if {![regexp {^([0-9]+)\s+(\S+)\s+[0-9]+\s+(\S+)\s+(\S+)} $line -> index domain scan_in scan_out]} {
            puts $out $line
            continue
        }
        set net [[$block findBTerm $scan_in] getNet]
        set length 0
        set last ""
        while {1} {
            set load [next_scan_load $net]
            if {[lindex $load 0] eq "port"} {
                if {[lindex $load 1] ne $scan_out} {
                    error "splice: chain $index ends on [lindex $load 1]"
                }
                break
            }
            if {[llength $load] == 0 || $length > 1000} {
                error "splice: chain $index breaks after $length flops"
            }
            set last [lindex $load 1]
            incr length
            set net [[$last findITerm Q] getNet]
        }
        puts $out [format "%-6d %-8s %6d %-14s %-14s %s" $index $domain $length $scan_in $scan_out \
            [string map {\\ {}} [$last getName]]]
    }
    close $out
}

write_chain_report $::env(RRE_RELEASE_REPORTS)/scan_chains.rpt $report_dir/scan_chains.rpt

# ============================================================================
# Placement
# ============================================================================

# Only the new cells move. The released cells are locked for the legalization and get their own status back.
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
global_connect
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $released $name]} {
        $inst setPlacementStatus [dict get $released $name]
    }
}
check_placement -report_file_name $report_dir/splice_placement.rpt

puts $report [format "%-28s %6d" "cells added" [llength $new_insts]]

# ============================================================================
# Routing
# ============================================================================

# The clone groups of the release stay as they are, so the splice may not touch their nets.
dict for {name net} $touched {
    set plain [string map {\\ {}} $name]
    foreach pattern $clone_patterns {
        if {[regexp "(^|\[./\])${pattern}(\\\[|_reg|\\\$|$)" $plain]} {
            error "splice: net $plain of a cloned register was touched"
        }
    }
}

# Every net whose pins changed loses its wires, and the router takes it again with the new ones.
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
puts $report [format "%-28s %6d" "released nets rerouted" [dict size $touched]]
close $report

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $report_dir/splice_drc.rpt -verbose 1
check_antennas -report_file $report_dir/splice_antennas.rpt

save_stage splice

# ============================================================================
# Reports
# ============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/splice.spef
read_spef  $build_dir/splice.spef
set report_file $report_dir/splice_timing.rpt
report_worst_slack -max -digits 3 >  $report_file
report_tns         -max -digits 3 >> $report_file
report_worst_slack -min -digits 3 >> $report_file
report_tns         -min -digits 3 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_checks -path_delay max -scenes $setup_corner -group_path_count 10 -sort_by_slack -format full -digits 3 \
    > $report_dir/splice_paths.rpt
report_checks -path_delay min -scenes $hold_corner -group_path_count 10 -sort_by_slack -format full -digits 3 \
    >> $report_dir/splice_paths.rpt

