# ----------------------------------------------------------------------------
# rre.toml : sign-off configuration of the rre block
# ----------------------------------------------------------------------------

include = "signoff/rre.limits.toml"
design  = "design.json"

[files]
synth = "build/rre/synth/rre.v"
def   = "build/rre/final.def"
gds   = "build/rre/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/rre_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rre_shift.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flops become scan flops after the floorplan and the chains are stitched after the first placement"
