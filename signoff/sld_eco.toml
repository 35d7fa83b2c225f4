# ----------------------------------------------------------------------------
# sld_eco.toml  Sign-off configuration of the release 1.3 change
# ----------------------------------------------------------------------------

# The design, the benches and the model are the patched copy that make
# eco_src writes, and the layout is the metal-only change on the base's final
# database. Views, macros, modes and crossings repeat those of
# signoff/sld.toml, which cannot be included because it sets its own design.
include = "signoff/sld.limits.toml"
design  = "eco/design.json"
name    = "sld_eco"

# ============================================================================
# Views
# ============================================================================

[files]
synth = "build/eco/synth.v"
odb   = "build/eco/final.odb"
gds   = "build/eco/final.gds"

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

# ============================================================================
# Clock-domain crossings
# ============================================================================

# Request and acknowledge toggles, and the core's dropped and truncated flags
# to the ring's status, each cross by a two-stage synchronizer.
[[crossing]]
scheme = "synchroniser"
from   = ["request_reg", "acknowledge_reg", "dropped_flag_reg", "truncated_flag_reg"]
reason = "single-bit toggles and sticky flags, each held until the far side has seen it"

# Both resets are asserted asynchronously and released through a two-stage
# synchronizer in each domain that they clear.
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n", "ring_rst_n"]
to     = ["u_core_reset.sync_stage*_reg", "u_core_reset_ring.sync_stage*_reg",
          "u_ring_reset.sync_stage*_reg", "u_ring_reset_core.sync_stage*_reg"]
reason = "asynchronous assertion, release through a synchronizer in each domain"

# The core copies the ring's settings only at a frame start after the
# synchronized request shows a new set, while the ring holds it until the
# acknowledge returns.
[[crossing]]
scheme = "qualified"
from   = ["ring_threshold*_reg", "ring_clear_status_reg", "ring_width_low*_reg", "ring_width_high*_reg",
          "ring_margin*_reg", "penalty_same*_reg", "penalty_skip1*_reg", "penalty_skip2*_reg",
          "u_back_end.unresolved_limit*_reg", "u_back_end.gen_column*.u_column.window_setting*_reg"]
reason = "settings held by the ring from the request until the acknowledge, copied after the synchronized request"

# ============================================================================
# Scan inserted after synthesis
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flip-flop for a scan flip-flop and stitches the chains by placement"

# ============================================================================
# Stall sweep
# ============================================================================
# Stalls at every enabled edge of a row's back-end work, truncations and
# pops of truncated rows, and settings updates inside stalls, beside the
# locked bench.
[[extra_bench]]
top       = "sld_stall_tb"
files     = ["build/eco/src/model/sld_model_pkg.sv", "build/eco/src/tb/sld_tb_pkg.sv", "build/eco/src/tests/sld_stall_tb.sv"]
inc       = ["build/eco/src/tb"]
timescale = "1ns/1ps"
plusargs  = ["+seed=1", "+seed=2", "+seed=3"]

# ============================================================================
# Drain of truncated rows
# ============================================================================
# Stalls past the truncated-row list and the saturated count, drained in
# bursts with and without line starts, with settings updates held across.
[[extra_bench]]
top       = "sld_drain_tb"
files     = ["build/eco/src/model/sld_model_pkg.sv", "build/eco/src/tb/sld_tb_pkg.sv", "build/eco/src/tests/sld_drain_tb.sv"]
inc       = ["build/eco/src/tb"]
timescale = "1ns/1ps"
plusargs  = ["+seed=1", "+seed=2", "+seed=3"]

# ============================================================================
# Frozen base
# ============================================================================
# Every cell of release 1.2 stays in its place with its size, fill included,
# and the upper masks stay as they are, so that only Metal1 to Metal3 and
# their vias are cut again.
[frozen]
start  = "build/flow/final.odb"
keep   = ["ports", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "metal-only change on the base layers of release 1.2 with its placed spare cells"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# ============================================================================
# Faults of the change
# ============================================================================
# The patched benches must fail on the RTL of release 1.2, and on a patch
# that marks every truncated-row label of row 2,047 instead of the labels
# from the overflow count. Only the drain bench lists a row 2,047, and the
# sign-off command runs it only inside coverage and mutants, where a failing
# run stops the check rather than failing an item, so its own runner serves.
[[fault]]
name  = "release_1_2_rtl"
build = "cp rtl/sld_back_end.sv build/eco/src/rtl/sld_back_end.sv"
fails = "bench"

[[fault]]
name    = "mark_row_2047"
patch   = "eco/faults/mark_row_2047.patch"
command = "bash eco/drain_bench.sh"
says    = "DRAIN BENCH FAIL"

# ============================================================================
# Goals
# ============================================================================
# Setup-side slack of the change as in release 1.2, and power on the
# workload within 1% of release 1.2's 24.86 mW.
[[goal]]
figure = "setup_slack_ns"
min    = 0.15

[[goal]]
figure = "power_mw"
min    = 24.61
max    = 25.10
