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

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/sld_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sld_shift.sdc"]

# ============================================================================
# Scan ports outside the shift mode
# ============================================================================
# In func the chains' end flip-flops are functional registers, so the scan
# ports keep the budgets of the other ports of their clock.

[[timing.port]]
name      = "scan_*[8]"
modes     = ["func"]
input_ns  = [0.0, 25.0]
output_ns = [0.0, 25.0]

[[timing.port]]
name      = "scan_*[9]"
modes     = ["func"]
input_ns  = [0.0, 25.0]
output_ns = [0.0, 25.0]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 2.9]

# The tester drives every pin at the shift rate, so the functional ports take
# the scan ports' budget in the shift mode.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]
