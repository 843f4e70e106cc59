# ----------------------------------------------------------------------------
# route.tcl : spare cells reconnected and their branches routed
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. settings.tcl]
set ::clock_tree_built 1
load_design release
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set_routing_layers -signal $signal_layers -clock $clock_layers

set plan_dir [file normalize $::env(RRE_ECO_PLAN)]
source $plan_dir/plan.tcl
set report [open $report_dir/route.rpt w]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "route: no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "route: no net $name"
    }
    return $net
}

# Nets that this session routes. Every other net is held as released.
set routed [dict create]

# ============================================================================
# Connections
# ============================================================================

global_route -start_incremental

# Pins leave their released nets first: the ties of the spare inputs, and the term nets whose load moves.
foreach connection $eco_connections {
    lassign $connection inst_name pin kind net_name
    set inst [find_inst $inst_name]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "route: $inst_name has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        dict set routed [$old getName] $old
        $iterm disconnect
    }
}

# A tapped net gains a branch, a net of its own here, that ends on a pin at the join point. The pin lies on the
# layer next to the released wire's, where the splice puts the via that joins the two.
set branches [dict create]
set index 0
foreach join $eco_joins {
    lassign $join net_name layer x_min y_min x_max y_max
    find_net $net_name
    set branch [odb::dbNet_create $block eco_branch_$index]
    $branch setSigType SIGNAL
    set bterm [odb::dbBTerm_create $branch eco_join_$index]
    $bterm setIoType INPUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x_min $y_min $x_max $y_max
    $bpin setPlacementStatus FIRM
    dict set branches $net_name $branch
    dict set routed [$branch getName] $branch
    puts $report [format "%-24s %s" "branch eco_branch_$index" $net_name]
    incr index
}

foreach connection $eco_connections {
    lassign $connection inst_name pin kind net_name
    set iterm [[find_inst $inst_name] findITerm $pin]
    switch $kind {
        tap {
            set net [dict get $branches $net_name]
        }
        moved {
            set net [find_net $net_name]
        }
        new {
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $net_name]
                $net setSigType SIGNAL
            }
        }
        default {
            error "route: unknown connection kind $kind"
        }
    }
    $iterm connect $net
    dict set routed [$net getName] $net
    puts $report [format "%-24s %-8s %-6s %s" $inst_name $pin $kind $net_name]
}
foreach name $eco_used_cells {
    [find_inst $name] setDoNotTouch 1
}

# ============================================================================
# Routing
# ============================================================================

# Released nets are held, and the new wires keep to Metal2 and Metal3 so that every layer above stays as released.
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
        continue
    }
    $net setDoNotTouch 1
    incr held
}
dict for {name net} $routed {
    $net setDoNotTouch 0
    set_net_routing -layers Metal2-Metal3 [get_nets $name]
}
puts $report [format "%-24s %6d" "nets routed" [dict size $routed]]
puts $report [format "%-24s %6d" "nets held" $held]

global_route -end_incremental
detailed_route -no_timing -output_drc $report_dir/route_drc.rpt -verbose 1
puts $report [format "%-24s %6d" "wiring faults" [check_wiring -verbose]]
close $report

write_def $build_dir/route.def
set file [open $build_dir/route_nets.txt w]
puts $file [join [dict keys $routed] "\n"]
close $file
