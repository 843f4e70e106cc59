# ----------------------------------------------------------------------------
# clone.tcl : clone high-fanout pipeline registers by location
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
load_design global_place
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
estimate_parasitics -placement

proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sink_location {sink} {
    if {$::clone_macro_pins && [[[$sink getInst] getMaster] isBlock]} {
        set box [$sink getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [centre_of [$sink getInst]]
}

proc sink_iterms {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Scan inputs stay tied to their flop's own D until the chains are stitched, and then leave the net, so they are
# no loads to share out.
proc load_iterms {net} {
    set loads {}
    foreach iterm [sink_iterms $net] {
        if {[[$iterm getMTerm] getName] ne "SCD"} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc output_iterms {inst} {
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs $iterm
        }
    }
    return $outputs
}

# Halves a list of {x y payload} items across its wider spread until every part
# holds at most limit items within a box of the given half perimeter.
proc split_by_place {items limit reach} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set x_spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set y_spread [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] == 1 || ([llength $items] <= $limit && $x_spread + $y_spread <= $reach)} {
        return [list $items]
    }
    set axis   [expr {$x_spread >= $y_spread ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set half   [expr {[llength $sorted] / 2}]
    return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit $reach] \
                   [split_by_place [lrange $sorted $half end] $limit $reach]]
}

proc centroid {items} {
    set x 0
    set y 0
    foreach item $items {
        incr x [lindex $item 0]
        incr y [lindex $item 1]
    }
    set count [llength $items]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc pin_slack {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set slack [get_property [get_pins $name] slack_max]
    if {$slack eq "INF" || $slack eq ""} {
        return 1e30
    }
    return $slack
}

# ============================================================================
# Registers
# ============================================================================

set candidates {}
foreach inst [$block getInsts] {
    if {[lsearch -exact [dict values $scan_twins] [[$inst getMaster] getName]] < 0} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $clone_patterns {
        if {[regexp "(^|\[./\])${pattern}(\\\[|_reg|\\\$|$)" $name]} {
            lappend candidates $inst
            break
        }
    }
}
if {[llength $candidates] == 0} {
    error "clone: no register matches $clone_patterns"
}

# A register's clones join the net that feeds it, which may be an earlier stage's clone group. Later stages are
# cloned first, so that an earlier stage shares out every copy of its loads.
proc stage_of {inst} {
    if {[regexp {_s([0-9]+)(\[|_reg|\$|$)} [string map {\\ {}} [$inst getName]] -> stage]} {
        return $stage
    }
    return 0
}
set candidates [lsort -command {apply {{a b} {expr {[stage_of $b] - [stage_of $a]}}}} $candidates]

# ============================================================================
# Clones
# ============================================================================

set report [open $report_dir/clone.rpt w]
puts $report [format "%-48s %6s %6s %7s %9s" register sinks clones buffers d_fanout]
# Each driver keeps one pin for the scan chain, which is stitched later.
set direct_loads   [expr {$clone_direct - 1}]
set buffered_loads [expr {$clone_buffered - 1}]
set reach          [expr {round($clone_reach * $dbu)}]
set clone_count    0
set buffer_count   0
set buffer_master [$db findMaster $clone_buffer]

foreach register $candidates {
    set register_name [$register getName]

    # Buffers that placement or synthesis hung under the register go first, so
    # the clones share out the real loads. Slack is read before that.
    set tree_buffers {}
    set leaves       {}
    set frontier     [output_iterms $register]
    while {[llength $frontier] > 0} {
        set next {}
        foreach driver $frontier {
            foreach sink [load_iterms [$driver getNet]] {
                set inst [$sink getInst]
                if {[is_buffer $inst]} {
                    lappend tree_buffers [$inst getName]
                    lappend next {*}[output_iterms $inst]
                } else {
                    lappend leaves $sink
                }
            }
        }
        set frontier $next
    }
    if {!$clone_every_register && [llength $leaves] <= $direct_loads && [llength $tree_buffers] == 0} {
        continue
    }
    set slack_of [dict create]
    foreach leaf $leaves {
        dict set slack_of [$leaf getId] [pin_slack $leaf]
    }
    if {[llength $tree_buffers] > 0} {
        remove_buffers {*}$tree_buffers
    }

    # Loads as they hang on each output pin once the buffers are gone
    set items {}
    foreach output [output_iterms $register] {
        set pin [[$output getMTerm] getName]
        foreach sink [load_iterms [$output getNet]] {
            lassign [sink_location $sink] x y
            set slack [expr {[dict exists $slack_of [$sink getId]] ? [dict get $slack_of [$sink getId]] : 0.0}]
            lappend items [list $x $y [list $sink $pin $slack]]
        }
    }
    set sinks_total [llength $items]
    if {[llength [split_by_place $items $direct_loads $reach]] == 1} {
        foreach output [output_iterms $register] {
            [$output getNet] setDoNotTouch 1
        }
        puts $report [format "%-48s %6d %6d %7d %9d" [string map {\\ {}} $register_name] $sinks_total 0 0 \
            [llength [sink_iterms [[$register findITerm D] getNet]]]]
        continue
    }
    foreach item $items {
        lassign [lindex $item 2] sink
        $sink disconnect
    }

    # A part of up to 24 loads takes one buffer level where every load has the
    # slack for it, and is cut into parts of 8 driven directly where not.
    set groups {}
    foreach part [split_by_place $items $buffered_loads $reach] {
        set worst 1e30
        foreach item $part {
            set worst [expr {min($worst, [lindex $item 2 2])}]
        }
        if {$worst >= $clone_buffer_slack && [llength $part] > $direct_loads} {
            lappend groups [list buffered $part]
        } else {
            foreach small [split_by_place $part $direct_loads $reach] {
                lappend groups [list direct $small]
            }
        }
    }

    # The register keeps the group nearest to it.
    lassign [centre_of $register] register_x register_y
    set nearest 0
    set best    1e30
    set index   0
    foreach group $groups {
        lassign [centroid [lindex $group 1]] x y
        set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
        if {$distance < $best} {
            set best    $distance
            set nearest $index
        }
        incr index
    }

    set inputs {}
    foreach iterm [$register getITerms] {
        if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }

    set clones     0
    set buffers    0
    set index      0
    set group_nets {}
    foreach group $groups {
        lassign $group kind part
        lassign [centroid $part] x y
        if {$index == $nearest} {
            set driver $register
        } else {
            incr clones
            set driver [odb::dbInst_create $block [$register getMaster] "${register_name}_clone_$clones"]
            # A register fed by an earlier clone group sits on a held net, so the hold is lifted for the connection.
            foreach {pin net} $inputs {
                set held [$net isDoNotTouch]
                $net setDoNotTouch 0
                [$driver findITerm $pin] connect $net
                $net setDoNotTouch $held
            }
            $driver setLocation $x $y
            $driver setPlacementStatus PLACED
        }

        # Each load joins the driver's net of the pin that fed it.
        set sinks_by_pin [dict create]
        foreach item $part {
            lassign [lindex $item 2] sink pin
            dict lappend sinks_by_pin $pin [list [lindex $item 0] [lindex $item 1] $sink]
        }
        foreach pin [dict keys $sinks_by_pin] {
            set driver_term [$driver findITerm $pin]
            set driver_net  [$driver_term getNet]
            if {$driver_net eq "NULL"} {
                set driver_net [odb::dbNet_create $block "[$driver getName]_[string tolower $pin]"]
                $driver_term connect $driver_net
            }
            set pin_sinks [dict get $sinks_by_pin $pin]
            lappend group_nets $driver_net
            if {$kind eq "direct"} {
                foreach sink $pin_sinks {
                    [lindex $sink 2] connect $driver_net
                }
                continue
            }
            foreach leaf_part [split_by_place $pin_sinks $clone_direct $reach] {
                incr buffers
                set buffer_name "[$driver getName]_fanout_$buffers"
                set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
                set buffer_net [odb::dbNet_create $block "${buffer_name}_x"]
                [$buffer findITerm A] connect $driver_net
                [$buffer findITerm X] connect $buffer_net
                lappend group_nets $buffer_net
                lassign [centroid $leaf_part] bx by
                $buffer setLocation $bx $by
                $buffer setPlacementStatus PLACED
                foreach sink $leaf_part {
                    [lindex $sink 2] connect $buffer_net
                }
            }
        }
        incr index
    }

    # The group's nets are kept from later repairs, whose buffers would add a level.
    foreach net $group_nets {
        $net setDoNotTouch 1
    }

    set d_net [[$register findITerm D] getNet]
    puts $report [format "%-48s %6d %6d %7d %9d" [string map {\\ {}} $register_name] $sinks_total $clones $buffers \
        [llength [sink_iterms $d_net]]]
    incr clone_count  $clones
    incr buffer_count $buffers
}
close $report
global_connect
puts "clone: $clone_count clones and $buffer_count buffers for [llength $candidates] registers"

save_stage clone
