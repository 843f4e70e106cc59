# ----------------------------------------------------------------------------
# picture.tcl : layout picture of the finished block
# ----------------------------------------------------------------------------

# The layout tool draws no picture, so this script runs in OpenROAD's own viewer, off screen.
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit_dir/sg13g2_sram/lef/[expr {[info exists ::env(RRE_HISTORY_CELL)] ? $::env(RRE_HISTORY_CELL) : "RM_IHPSG13_2P_256x16_c2_bm_bist"}].lef
read_lef $kit_dir/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)

save_image -width 900 $::env(PICTURE_PNG)
