# ----------------------------------------------------------------------------
# sld.toml  Sign-off configuration of the sld block at 137.5 MHz
# ----------------------------------------------------------------------------

include = ["signoff/sld.limits.toml", "signoff/sld_common.toml"]
design  = "design.json"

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
# Goals
# ============================================================================
# Power on the sustained workload at typical, at most 5% over release 1.3's
# 24.86 mW, because the chip carries two instances.
[[goal]]
figure = "power_mw"
max    = 26.1
