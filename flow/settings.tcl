# ----------------------------------------------------------------------------
# settings.tcl : layout settings by stage of the flow
# ----------------------------------------------------------------------------

# ============================================================================
# Paths
# ============================================================================

proc setting_from_env {name default} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        set ::env($name) $default
    }
    return $::env($name)
}

set project_dir   [file normalize [file join [file dirname [info script]] ..]]
set build_dir     [file normalize [setting_from_env RRE_BUILD   $project_dir/build/rre]]
set netlist_file  [file normalize [setting_from_env RRE_NETLIST $build_dir/synth/rre.v]]
set sdc_file      [file normalize [setting_from_env RRE_SDC     $project_dir/constraints/rre_func.sdc]]
set report_dir    $build_dir/reports
set thread_count  [setting_from_env RRE_THREADS 8]
set design_top    rre
file mkdir $build_dir $report_dir

# ============================================================================
# Kit
# ============================================================================

set kit_dir       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef      $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef      $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set history_cell  [setting_from_env RRE_HISTORY_CELL RM_IHPSG13_2P_256x16_c2_bm_bist]
set param_cell    RM_IHPSG13_1P_256x32_c2_bm_bist
set macro_lefs    [list $kit_dir/sg13g2_sram/lef/$history_cell.lef $kit_dir/sg13g2_sram/lef/$param_cell.lef]
set slow_libs     [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $kit_dir/sg13g2_sram/lib/${history_cell}_slow_1p08V_125C.lib \
                        $kit_dir/sg13g2_sram/lib/${param_cell}_slow_1p08V_125C.lib]
set fast_libs     [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $kit_dir/sg13g2_sram/lib/${history_cell}_fast_1p32V_m55C.lib \
                        $kit_dir/sg13g2_sram/lib/${param_cell}_fast_1p32V_m55C.lib]
set rc_script     $platform_dir/setRC.tcl
set site_name     CoreSite
set site_width    0.48
set row_height    3.78

# Clock gates come only from the RTL wrapper, so repairs never make new ones.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp
                    sg13g2_decap_* sg13g2_fill_*}

# ============================================================================
# Timing
# ============================================================================

set setup_corner  slow
set hold_corner   fast
set clock_period  7.299

# ============================================================================
# Floorplan
# ============================================================================

# Core fixed at RTL freeze from the first full pass at eight channels: 987,880 um2 of cells and SRAMs in the
# finished layout over 0.56 gives 1,764,000 um2, or 1,570.56 x 1,122.66 um.
set core_sites    [setting_from_env RRE_CORE_SITES 3272]
set core_rows     [setting_from_env RRE_CORE_ROWS  297]
set target_util   56.0

# The die is the 1.4:1 rectangle that the chip places. Its area goal of 1,822,000 um2 allows a height of
# 1,140.80 um, and 1,140.65 um keeps the width of 1.4 times it on the 5 nm grid. The core's lower left corner
# sits on the row and site grid that starts at the die's origin, two rows up and 28 sites in.
set target_aspect 1.4
set die_height    1140.65
set core_llx      13.44
set core_lly      7.56

# Macro keep-outs
set macro_halo    5.0
set bank_gap      20.16

# The channel between the bank rows holds the writer, the capture flops and the
# tap rotation, about 100,000 um2 at the block's density over two bank widths.
set channel_rows  30

# Pins
set pin_layer_ns  Metal2
set pin_layer_ew  Metal3
set pin_clearance 10.0
set centre_pins   {clk rst_n}

# Routing
set signal_layers Metal2-Metal5
set clock_layers  Metal2-Metal5
set layer_adjust  {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# ============================================================================
# Power grid
# ============================================================================

set rail_width    0.44
set strap_layer   TopMetal1
set strap_width   2.2
set strap_pitch   75.6
set strap_offset  13.6
set sram_layer    Metal5
set sram_width    2.0
set sram_pitch    20.0
set sram_offset   6.0

# ============================================================================
# Scan
# ============================================================================

set scan_chains   [setting_from_env RRE_SCAN_CHAINS 10]
set chain_limit   800
set chain_balance 0.10
set scan_domains  {clk axi_clk}
set scan_twins    {sg13g2_dfrbp_1 sg13g2_sdfrbp_1
                   sg13g2_dfrbp_2 sg13g2_sdfrbp_2
                   sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
                   sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}

# ============================================================================
# Placement
# ============================================================================

set place_density 0.60
set place_seed    [setting_from_env RRE_PLACE_SEED 1]

# ============================================================================
# Cloning
# ============================================================================

# Registers are found by the names that the RTL gives them: the fractional delay,
# the carrier phase and the channel index, in any stage.
set clone_patterns {{mu_s[0-9]} {p0_s[0-9]} {chan_s[0-9]}}
set clone_direct   8
set clone_buffered 24
set clone_buffer   sg13g2_buf_4

# Loads of one clone or buffer lie within a box of this half perimeter (um).
set clone_reach    150.0

# A group behind a buffer level needs this much slack at all its pins, which
# covers the buffer's own delay at the slow corner.
set clone_buffer_slack 0.30

# Whether a load on an SRAM counts at its pin rather than at the macro's centre, which lies inside the keep-out
set clone_macro_pins 0

# Whether a register with no more loads than one driver takes, and no buffer under it, is judged like the others:
# kept from repair where its loads lie within the reach, cloned where they don't. Passed over, its net is left to
# placement's repair, whose buffers can stack two levels on a spread net.
set clone_every_register 0

# ============================================================================
# Spare cells
# ============================================================================

# Clusters for metal-only ECOs go where every register lies within the reach of one, and a reach of zero places
# none. The search aims short of the reach, which leaves room for the moves of legalization and repair.
set spare_reach   0.0
set spare_aim     135.0

# The spare flops stay free for the tree builder, which stops on a kept register, and are kept from repair from the
# tree on ("tree") or from power recovery on ("recovery").
set spare_flops_kept recovery

# ============================================================================
# Clock tree
# ============================================================================

# The kit's Liberty limits every pin to a fanout of 8, clock nets included.
set cts_cluster_size   8
set cts_max_skew       0.15

# Slew that the tree aims at on register clock pins at the slow corner; empty leaves the builder's own aim from the
# library (92.5 ps here).
set cts_max_slew       ""

# Levels by which the history SRAMs' clock pins are lifted up the tree from the builder's leaf, onto a buffer of
# their own for each bank, so that the read starts earlier; 0 leaves them on the leaves.
set macro_clock_lift   0
set macro_clock_cell   sg13g2_buf_8

# ============================================================================
# Timing repair
# ============================================================================

# Setup and hold margins of the repairs after the tree, on the global routes and on the routed design
set tree_setup_margin  0.10
set tree_hold_margin   0.10
set route_setup_margin 0.05
set route_hold_margin  0.10
set eco_setup_margin   0.15
set eco_hold_margin    0.05

# Whether the repair on the routed design times each corner on its own copy of the extracted wires, with the
# capacitance scaled as sign-off scales the rules' nominal values (the views' scales), in place of the nominal
# copy at both corners
set eco_rc_corners     0
set slow_rc_scale      1.12
set fast_rc_scale      0.88

# A file of the layout tool's own prices that steer sizing and buffering in placement and repair, read with every
# stage's design; none in the releases
set layout_prices      ""

# A hold uncertainty on the SRAMs' clock pins while hold is repaired, in place of the SDC's 0.05 ns, where a layout
# keeps more in hand at the SRAMs' inputs than elsewhere; 0 leaves the SDC's alone.
set macro_hold_uncertainty 0

# Whether hold misses left at the SRAMs' inputs get delay cells at the pin, and the cell
set macro_hold_mend    0
set macro_hold_cell    sg13g2_dlygate4sd3_1

# Whether scan inputs on a clone group's held net get delay cells at the pin where their hold slack is under the
# floor (ns). Repair can't pad such a net, and its reading of a chain link between a gated and a free clock branch
# ran 0.05 ns above sign-off's.
set scan_hold_mend     0
set scan_hold_floor    0.10

# ============================================================================
# Power
# ============================================================================

# A layout priced for power names a VCD of the workload at the ports. Without one, placement and repair price
# area and timing alone, as in the releases.
set power_vcd          [setting_from_env RRE_POWER_VCD ""]
set power_scope        rre_tb/dut
set power_recovery     0
set route_power_recovery 0
set power_slack_floor  0.10
set gate_test_enable   0

# ============================================================================
# Speed grade
# ============================================================================

# A speed grade's own file follows the release's settings and replaces those that it names. A layout may name
# several, each read after the one before.
set grade_settings [setting_from_env RRE_GRADE_SETTINGS ""]
foreach grade_file $grade_settings {
    source [file join $project_dir $grade_file]
}

# ============================================================================
# Design loading
# ============================================================================

# Every stage reads the kit and the previous stage's database in the same way.
proc load_design {stage_in} {
    global tech_lef cell_lef macro_lefs slow_libs fast_libs setup_corner hold_corner
    global build_dir sdc_file rc_script dont_use_cells thread_count
    global netlist_file design_top

    set_thread_count $thread_count
    define_corners $setup_corner $hold_corner
    foreach lib $slow_libs {
        read_liberty -corner $setup_corner $lib
    }
    foreach lib $fast_libs {
        read_liberty -corner $hold_corner $lib
    }

    if {$stage_in eq "synth"} {
        read_lef $tech_lef
        read_lef $cell_lef
        foreach lef $macro_lefs {
            read_lef $lef
        }
        read_verilog $netlist_file
        link_design $design_top
    } else {
        read_db $build_dir/$stage_in.odb
    }

    read_sdc $sdc_file
    source $rc_script
    set_dont_use $dont_use_cells
    if {$::layout_prices ne ""} {
        source [file join $::project_dir $::layout_prices]
    }
}

# Placement and repair price the workload's power where the layout names its VCD. The layout tool's own commands
# for that stand in the hook file.
if {$power_vcd ne ""} {
    source $project_dir/tools/power_test.tcl
} else {
    proc price_power {} {
        return 0
    }
}

proc pad_macro_hold {on} {
    if {$::macro_hold_uncertainty <= 0} {
        return
    }
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach name {A_CLK B_CLK} {
            set iterm [$inst findITerm $name]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend pins [get_pins "[$inst getName]/$name"]
            }
        }
    }
    if {$on} {
        set_clock_uncertainty -hold $::macro_hold_uncertainty $pins
    } else {
        unset_clock_uncertainty -hold $pins
    }
}

# Hold misses at the SRAMs' data inputs that repair leaves get delay cells of their own at the pin. Repair pads
# at the driver, whose other loads may need the setup slack, and then gives the padding back.
proc mend_macro_hold {estimate} {
    if {!$::macro_hold_mend} {
        return 0
    }
    set mended 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [$iterm isClocked]} {
                continue
            }
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            for {set round 0} {$round < 6} {incr round} {
                set slack [get_property [get_pins $name] slack_min]
                if {$slack eq "" || $slack eq "INF" || $slack >= 0.0} {
                    break
                }
                # A clone's net is kept from repair, and keeps that once the cell stands.
                set net  [$iterm getNet]
                set kept [$net isDoNotTouch]
                $net setDoNotTouch 0
                insert_buffer -buffer_cell $::macro_hold_cell -load_pins [get_pins $name] \
                    -buffer_name hold_macro -net_name hold_macro
                $net setDoNotTouch $kept
                [$iterm getNet] setDoNotTouch $kept
                if {$estimate ne ""} {
                    estimate_parasitics $estimate
                }
                incr mended
            }
        }
    }
    puts "mend_macro_hold: $mended delay cells at SRAM inputs"
    return $mended
}

# A chain's scan input hangs on its predecessor's data net, which is held where that register heads a clone group,
# so repair can neither pad the net nor the pin. Each such input under the floor gets a delay cell of its own at the
# pin, whose new net is held like the group's.
proc mend_scan_hold {estimate} {
    if {!$::scan_hold_mend} {
        return 0
    }
    set mended 0
    foreach inst [[ord::get_db_block] getInsts] {
        set iterm [$inst findITerm SCD]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![[$iterm getNet] isDoNotTouch]} {
            continue
        }
        set name "[$inst getName]/SCD"
        for {set round 0} {$round < 4} {incr round} {
            set slack [get_property [get_pins $name] slack_min]
            if {$slack eq "" || $slack eq "INF" || $slack >= $::scan_hold_floor} {
                break
            }
            # A spare flop is kept too, and stays as it stands.
            set net       [$iterm getNet]
            set inst_kept [$inst isDoNotTouch]
            $net setDoNotTouch 0
            $inst setDoNotTouch 0
            insert_buffer -buffer_cell $::macro_hold_cell -load_pins [get_pins $name] \
                -buffer_name hold_scan -net_name hold_scan
            $inst setDoNotTouch $inst_kept
            $net setDoNotTouch 1
            [$iterm getNet] setDoNotTouch 1
            if {$estimate ne ""} {
                estimate_parasitics $estimate
            }
            incr mended
        }
    }
    puts "mend_scan_hold: $mended delay cells at scan inputs on held nets"
    return $mended
}

# The history banks' clock pins move from their leaves to a buffer placed among them and fed from the tree net the
# given number of levels above the leaf. Banks whose nets meet there share the buffer, so that the net gains one load.
# A leaf left without loads is removed.
proc lift_macro_clocks {levels} {
    if {$levels <= 0} {
        return
    }
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $::macro_clock_cell]
    set groups [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::history_cell} {
            continue
        }
        set source [[$inst findITerm B_CLK] getNet]
        for {set level 0} {$level < $levels} {incr level} {
            set driver ""
            foreach iterm [$source getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq "" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
                error "lift_macro_clocks: [$inst getName] is not $levels buffers below a clock root"
            }
            set source [[[$driver getInst] findITerm A] getNet]
        }
        dict lappend groups [$source getName] $inst
    }
    set index 0
    dict for {source_name banks} $groups {
        set source [$block findNet $source_name]
        set name   "clock_lift_$index"
        set buffer [odb::dbInst_create $block $master $name]
        set net    [odb::dbNet_create $block clknet_lift_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $source
        [$buffer findITerm X] connect $net
        set x 0
        set y 0
        set leaf_nets {}
        foreach inst $banks {
            lappend leaf_nets [[$inst findITerm B_CLK] getNet]
            foreach pin {A_CLK B_CLK} {
                set iterm [$inst findITerm $pin]
                $iterm disconnect
                $iterm connect $net
            }
            set box [[$inst findITerm B_CLK] getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2 / [llength $banks]}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2 / [llength $banks]}]
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        foreach leaf_net [lsort -unique $leaf_nets] {
            set loads 0
            set leaf  ""
            foreach iterm [$leaf_net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                } elseif {[$iterm isOutputSignal]} {
                    set leaf [$iterm getInst]
                }
            }
            if {$loads == 0 && $leaf ne ""} {
                odb::dbInst_destroy $leaf
                odb::dbNet_destroy $leaf_net
            }
        }
        set names {}
        foreach inst $banks {
            lappend names [$inst getName]
        }
        puts "lift_macro_clocks: $name on $source_name, $levels levels above the leaves, clocks $names"
        incr index
    }
    detailed_placement
}

proc save_stage {stage} {
    global build_dir
    write_db  $build_dir/$stage.odb
    write_def $build_dir/$stage.def
}
