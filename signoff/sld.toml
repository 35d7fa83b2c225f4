# ----------------------------------------------------------------------------
# sld.toml  Sign-off configuration of the sld block
# ----------------------------------------------------------------------------

include = "signoff/sld.limits.toml"
design  = "design.json"

# ============================================================================
# Views
# ============================================================================

[files]
synth = "build/flow/synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
