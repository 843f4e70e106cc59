# ----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains by location within each clock domain
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
load_design clone
set block [ord::get_db_block]

if {$spare_reach > 0} {
    source $project_dir/flow/spare_cells.tcl
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc input_port_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    return ""
}

# Follows a clock net back through buffers, inverters and clock gates to its port.
proc clock_port {net} {
    global clock_port_of
    set key [$net getId]
    if {[info exists clock_port_of($key)]} {
        return $clock_port_of($key)
    }
    set port [input_port_of $net]
    if {$port eq ""} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            error "scan_stitch: clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*gcp_* $master]} {
            set port [clock_port [[$inst findITerm CLK] getNet]]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set port [clock_port [[$inst findITerm A] getNet]]
        } else {
            error "scan_stitch: clock net [$net getName] is driven by $master"
        }
    }
    set clock_port_of($key) $port
    return $port
}

# ============================================================================
# Flops and domains
# ============================================================================

set scan_masters [dict values $scan_twins]
set flops        {}
set domain_of    [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
        continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {[lsearch -exact $scan_domains $port] < 0} {
        error "scan_stitch: [$inst getName] is clocked from $port, outside $scan_domains"
    }
    lappend flops $inst
    dict set domain_of [$inst getName] $port
}

# A flop whose data comes from the other domain, or a constant, may be the first
# stage of a synchronizer. The search runs eight gates deep from its D pin,
# buffers and inverters not counted, which covers the muxes in front of the
# reset-state synchronizers.
proc is_first_stage {flop} {
    global domain_of
    set own_domain [dict get $domain_of [$flop getName]]
    set frontier   [list [[$flop findITerm D] getNet]]
    set seen       [dict create]
    set sources    0
    set constants  0
    for {set depth 0} {$depth < 8 && [llength $frontier] > 0} {incr depth} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL" || [dict exists $seen [$net getId]] || [input_port_of $net] ne ""} {
                continue
            }
            dict set seen [$net getId] 1
            set driver [net_driver $net]
            while {$driver ne "" && [regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
                set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
            }
            if {$driver eq ""} {
                continue
            }
            set inst [$driver getInst]
            set name [$inst getName]
            if {[dict exists $domain_of $name]} {
                incr sources
                if {[dict get $domain_of $name] ne $own_domain} {
                    return 1
                }
                continue
            }
            if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
                incr sources
                incr constants
                continue
            }
            if {[[$inst getMaster] isBlock]} {
                incr sources
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set frontier $next
    }
    return [expr {$sources > 0 && $sources == $constants}]
}

# ============================================================================
# Chains per domain
# ============================================================================

set domain_flops [dict create]
foreach domain $scan_domains {
    dict set domain_flops $domain {}
}
foreach flop $flops {
    dict lappend domain_flops [dict get $domain_of [$flop getName]] $flop
}

# The smaller domains get the fewest chains that keep each under the limit, and
# the core clock takes the rest.
set chains_of [dict create]
set remaining $scan_chains
foreach domain [lrange $scan_domains 1 end] {
    set count [llength [dict get $domain_flops $domain]]
    set chains [expr {max(1, int(ceil($count / double($chain_limit))))}]
    dict set chains_of $domain $chains
    incr remaining -$chains
}
dict set chains_of [lindex $scan_domains 0] $remaining

proc snake_order {flop_list} {
    set items {}
    foreach flop $flop_list {
        set box [$flop getBBox]
        lappend items [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $flop]
    }
    set ys [lmap item $items {lindex $item 1}]
    set xs [lmap item $items {lindex $item 0}]
    set area [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1.0) * \
                    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1.0)}]
    set band [expr {max(1.0, 2.0 * sqrt($area / [llength $items]))}]
    set y0   [tcl::mathfunc::min {*}$ys]
    set banded {}
    foreach item $items {
        lassign $item x y flop
        set row [expr {int(($y - $y0) / $band)}]
        set key [expr {$row % 2 == 0 ? $x : -$x}]
        lappend banded [list $row $key $flop]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $banded]]
    return [lmap item $ordered {lindex $item 2}]
}

set first_stages {}
foreach flop $flops {
    if {[is_first_stage $flop]} {
        lappend first_stages [$flop getName]
    }
}

set chain_list {}
foreach domain $scan_domains {
    set members [dict get $domain_flops $domain]
    set chains  [dict get $chains_of $domain]
    if {$chains < 1} {
        error "scan_stitch: no chain left for $domain"
    }
    set ordered [snake_order $members]
    set count   [llength $ordered]
    if {$count > $chains * $chain_limit} {
        error "scan_stitch: $count flops of $domain do not fit $chains chains of $chain_limit"
    }
    set shortest [expr {$count / $chains}]
    set longest  [expr {($count + $chains - 1) / $chains}]
    if {$longest - $shortest > $chain_balance * $longest} {
        error "scan_stitch: chains of $domain from $shortest to $longest flops are not balanced"
    }
    for {set i 0} {$i < $chains} {incr i} {
        set first [expr {($i * $count) / $chains}]
        set last  [expr {(($i + 1) * $count) / $chains - 1}]
        lappend chain_list [list $domain [lrange $ordered $first $last]]
    }
}

# ============================================================================
# Stitching
# ============================================================================

proc q_net {flop} {
    global block
    set q [$flop findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
        $q connect $net
    }
    return $net
}

# The nets of clone groups are kept from repairs, and their drivers left a pin
# free for the chain.
proc connect_kept {iterm net} {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
}

proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    return $bterm
}

set report [open $report_dir/scan_chains.rpt w]
puts $report [format "%-6s %-8s %6s %-14s %-14s %s" chain domain length scan_in scan_out last]
set moved_ends 0
set index 0
foreach chain $chain_list {
    lassign $chain domain members

    # No chain may end on a synchronizer's first stage, so such a tail trades
    # places with the nearest flop before it that is not one.
    set last [expr {[llength $members] - 1}]
    if {[lsearch -exact $first_stages [[lindex $members $last] getName]] >= 0} {
        for {set j [expr {$last - 1}]} {$j >= 0} {incr j -1} {
            if {[lsearch -exact $first_stages [[lindex $members $j] getName]] < 0} {
                set swap [lindex $members $j]
                lset members $j [lindex $members $last]
                lset members $last $swap
                incr moved_ends
                break
            }
        }
        if {$j < 0} {
            error "scan_stitch: chain $index holds only first stages"
        }
    }

    set scan_in_term  [port_net "scan_in\[$index\]"]
    set scan_out_term [port_net "scan_out\[$index\]"]
    set in_net [$scan_in_term getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in_term connect $in_net
    }

    set previous $in_net
    foreach flop $members {
        # The scan input waits on its flop's data net, which may be a clone group's held net.
        set scd [$flop findITerm SCD]
        set waiting [$scd getNet]
        if {$waiting ne "NULL"} {
            set held [$waiting isDoNotTouch]
            $waiting setDoNotTouch 0
            $scd disconnect
            $waiting setDoNotTouch $held
        }
        connect_kept $scd $previous
        set previous [q_net $flop]
    }

    # The RTL ties the scan outputs low; the tie gives way to the chain's end.
    set old_net [$scan_out_term getNet]
    if {$old_net ne "NULL"} {
        $scan_out_term disconnect
        if {[llength [$old_net getBTerms]] == 0} {
            set loads 0
            set ties  {}
            foreach iterm [$old_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend ties [$iterm getInst]
                } else {
                    incr loads
                }
            }
            if {$loads == 0} {
                odb::dbNet_destroy $old_net
                foreach tie $ties {
                    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
                        odb::dbInst_destroy $tie
                    }
                }
            }
        }
    }
    set kept [$previous isDoNotTouch]
    $previous setDoNotTouch 0
    $scan_out_term connect $previous
    $previous setDoNotTouch $kept

    puts $report [format "%-6d %-8s %6d %-14s %-14s %s" $index $domain [llength $members] \
        "scan_in\[$index\]" "scan_out\[$index\]" [string map {\\ {}} [[lindex $members end] getName]]]
    incr index
}
foreach name $first_stages {
    puts $report [format "%-15s %s" first_stage [string map {\\ {}} $name]]
}
close $report

if {$index != $scan_chains} {
    error "scan_stitch: made $index chains, expected $scan_chains"
}
puts "scan_stitch: [llength $flops] flops in $index chains, $moved_ends chain ends moved off first stages"

save_stage scan_stitch
