# ----------------------------------------------------------------------------
# sld_peak.toml  Sign-off power and drop of the sld peak workload
# ----------------------------------------------------------------------------

# The views, macros and modes repeat those of signoff/sld.toml, which cannot
# be included because it sets its own design file. Only the design, bench,
# power and ir checks are run with this file.
include = "signoff/sld.limits.toml"
design  = "$design_file"
name    = "sld_peak-${clk_period}ns-$window-$corner"

# signoff run signoff/sld_peak.toml -D window=steady -D corner=fast_1p32V_m40C
# 150 MHz grade: -D design_file=design_peak_150.json -D clk_period=6.666
#
# The design file sets the clk of the bench runs and clk_period that of the
# functional SDC. They must name the same clock, otherwise the power check
# finds no run at the SDC's period and fails.
[vars]
design_file = "design_peak.json"
clk_period  = "7.27"
window      = "forward"
corner      = "typ_1p20V_25C"
workload    = "test=peak,seed=1"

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
vars = { SLD_CLK_PERIOD = "$clk_period" }

[[mode]]
name = "shift"
sdc  = ["constraints/sld_shift.sdc"]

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

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

# ============================================================================
# Scan inserted after synthesis
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flip-flop for a scan flip-flop and stitches the chains by placement"

# ============================================================================
# Peak power window
# ============================================================================
# The forward window holds the 128 steps of one row's forward pass, and the
# steady window eight whole rows of the stream. The second run of the bench
# (test=peak,seed=2,penalty_same=16) keeps the workload's P0, at which every
# 128-stripe row saturates.
[power]
workload = "$workload"
mode     = "func"
corner   = "$corner"
from_ns  = "${window}_from_ns"
to_ns    = "${window}_to_ns"
