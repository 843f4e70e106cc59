# ----------------------------------------------------------------------------
# scan_swap.tcl : every flop becomes its mux-D scan twin
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
load_design pdn
set block [ord::get_db_block]
set db    [ord::get_db]

set twin_of [dict create]
foreach {plain scan} $scan_twins {
    dict set twin_of $plain [$db findMaster $scan]
}
set scan_masters [dict values $scan_twins]

set scan_enable [$block findNet [get_full_name [get_nets -of_objects [get_ports scan_en]]]]

# ============================================================================
# Swap
# ============================================================================

# The twins have two more pins, which the database refuses in a plain master
# swap, so each flop is made again under its own name with its nets.
set swapped 0
set kept    0
set other   {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[lsearch -exact $scan_masters $master_name] >= 0 && ![dict exists $twin_of $master_name]} {
        incr kept
        continue
    }
    if {![dict exists $twin_of $master_name]} {
        if {[regexp {^sg13g2_s?df} $master_name]} {
            lappend other "[$inst getName] ($master_name)"
        }
        continue
    }

    set name        [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set twin [odb::dbInst_create $block [dict get $twin_of $master_name] $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable

    # Until the chains are stitched after placement, each scan input takes the flop's own data input, so no input
    # pin is left open in the placed netlist that is proved against the synthesized one. The output would serve as
    # well, but cloning would then count the scan input among the register's loads.
    if {[dict exists $connections D]} {
        [$twin findITerm SCD] connect [dict get $connections D]
    }
    incr swapped
}

if {[llength $other] > 0} {
    error "scan_swap: flops without a scan twin: [lrange $other 0 9]"
}

# ============================================================================
# Clock gates of synthesis
# ============================================================================

# Gates that synthesis infers come with their test enable tied low. Each takes scan_en, as the RTL's gates do, so
# that the chains shift through the flops behind it. A tie cell left without loads goes with its net.
set gates_enabled 0
if {$gate_test_enable} {
    foreach inst [$block getInsts] {
        if {![string match sg13g2_*gcp_* [[$inst getMaster] getName]]} {
            continue
        }
        set test_pin [$inst findITerm SCE]
        set old_net  [$test_pin getNet]
        if {$old_net eq $scan_enable} {
            continue
        }
        $test_pin disconnect
        $test_pin connect $scan_enable
        incr gates_enabled
        if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
            set tie [[lindex [$old_net getITerms] 0] getInst]
            if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $old_net
            }
        }
    }
}
if {$swapped == 0} {
    error "scan_swap: no flop was swapped"
}

# ============================================================================
# Reports
# ============================================================================

set report [open $report_dir/scan_swap.rpt w]
puts $report [format "%-24s %8d" swapped $swapped]
puts $report [format "%-24s %8d" already_scan $kept]
if {$gate_test_enable} {
    puts $report [format "%-24s %8d" gates_on_scan_en $gates_enabled]
}
close $report
puts "scan_swap: $swapped flops swapped, $kept already scan flops"

save_stage scan_swap
