# ----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of rre at the slow corner
# ----------------------------------------------------------------------------

# Arguments: output folder, top, CHANNELS, SDC, then the RTL files. A top other than rre synthesizes one unit
# alone, and - stands for a parameter or SDC that it does not take.
lassign $argv out_dir top channels sdc_file
set rtl_files [lrange $argv 4 end]
file mkdir $out_dir

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# ============================================================================
# Libraries
# ============================================================================

# The standard cells come first, since the first library sets the time unit.
set kit_dir       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set history_cell  [expr {[info exists ::env(RRE_HISTORY_CELL)] ? $::env(RRE_HISTORY_CELL) : "RM_IHPSG13_2P_256x16_c2_bm_bist"}]
set param_cell    RM_IHPSG13_1P_256x32_c2_bm_bist

read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit_dir/sg13g2_sram/lib/${history_cell}_slow_1p08V_125C.lib
read_liberty $kit_dir/sg13g2_sram/lib/${param_cell}_slow_1p08V_125C.lib

# Without the technology LEF the estimate falls back on the wire load model, which about doubles a block this size.
read_lef -tech $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef       $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# ============================================================================
# Registers
# ============================================================================

# Registers keep their names and polarity and are neither joined nor dropped as constant, so that the sign-off
# comparison with the RTL can pair every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ============================================================================
# Design
# ============================================================================

set parameters {}
if {$channels ne "-"} {
    set parameters [list -parameter CHANNELS=$channels]
}
read_rtl -top $top {*}$parameters {*}$rtl_files

if {$sdc_file ne "-"} {
    read_sdc -read_dir /opt/signoff $sdc_file
}

# ============================================================================
# Synthesis
# ============================================================================

# A build's own options, such as the inferred clock gates of the low-power layout, stand in a file that the build
# names. Its proof then needs the hints on the gated registers. The file may also give synthesize words of its own.
set synthesize_words {}
set options_file [expr {[info exists ::env(RRE_SYNTH_OPTIONS)] ? $::env(RRE_SYNTH_OPTIONS) : ""}]
if {$options_file ne ""} {
    source $options_file
}

synthesize {*}$synthesize_words -stages $out_dir/stages

report_results                         > $out_dir/results.txt
report_cell_usage -flat                > $out_dir/cells.txt
report_estimate -path_count 4          > $out_dir/estimate.txt
report_checks -path_count 20 -group_path_count 5 > $out_dir/paths.txt

write_netlist $out_dir/$top.v
if {$options_file ne ""} {
    write_hints $out_dir/hints
}
write_reference -findings $out_dir/reference.findings $out_dir/reference.v
