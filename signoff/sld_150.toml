# ----------------------------------------------------------------------------
# sld_150.toml  Sign-off configuration of the 150 MHz grade
# ----------------------------------------------------------------------------

# The same database and limits as signoff/sld.toml, with clk at 6.666 ns in
# the functional mode. The design file gives the benches and the workload the
# same period.
include = ["signoff/sld.limits.toml", "signoff/sld_common.toml"]
design  = "design_150.json"
name    = "sld_150"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/sld_func.sdc"]
vars = { SLD_CLK_PERIOD = "6.666" }

[[mode]]
name = "shift"
sdc  = ["constraints/sld_shift.sdc"]

# ============================================================================
# Goals
# ============================================================================
# The grade's clock and its setup margin
[[goal]]
figure = "period_ns"
max    = 6.666

[[goal]]
figure = "setup_slack_ns"
min    = 0.10

# Power on the sustained workload at typical: the 137.5 MHz bound of
# signoff/sld.toml scaled with the clock
[[goal]]
figure = "power_mw"
max    = 28.5
