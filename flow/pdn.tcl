# ----------------------------------------------------------------------------
# pdn.tcl : VDD and VSS grid over the core and the SRAMs
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
load_design floorplan

# ============================================================================
# Supplies
# ============================================================================

# The SRAMs' array supply runs on VDD with their periphery.
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# TopMetal2 is left to the chip grid, so the TopMetal1 straps are the block's
# supply pins.
define_pdn_grid -name core_grid -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer $strap_layer -width $strap_width -pitch $strap_pitch \
    -offset $strap_offset -extend_to_core_ring
add_pdn_connect -grid core_grid -layers [list Metal1 $strap_layer]

# ============================================================================
# SRAM grid
# ============================================================================

# Horizontal Metal5 straps cross the SRAMs' upright Metal4 supply pins and meet
# the TopMetal1 straps above them.
define_pdn_grid -name sram_grid -macro -cells [list $history_cell $param_cell] -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer $sram_layer -width $sram_width -pitch $sram_pitch -offset $sram_offset
add_pdn_connect -grid sram_grid -layers [list Metal4 $sram_layer]
add_pdn_connect -grid sram_grid -layers [list $sram_layer $strap_layer]

pdngen

# ============================================================================
# Checks
# ============================================================================

check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
