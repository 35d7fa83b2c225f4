# ----------------------------------------------------------------------------
# sld_common.toml  Views, crossings and benches shared by both clock grades
# ----------------------------------------------------------------------------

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
# synchronizer in each domain that they clear. The ring's synchronizer of the
# core reset clears only its first stage, and its second stage registers the
# assertion too, because the ring decides on its updates from it.
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n", "ring_rst_n"]
to     = ["u_core_reset.sync_stage*_reg", "u_core_reset_ring.sync_stage*_reg",
          "u_ring_reset.sync_stage*_reg", "u_ring_reset_core.sync_stage*_reg"]
reason = "asynchronous assertion, release through a synchronizer in each domain; the ring registers the core reset's assertion in the second stage of its synchronizer"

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
files     = ["model/sld_model_pkg.sv", "tb/sld_tb_pkg.sv", "tests/sld_stall_tb.sv"]
inc       = ["tb"]
timescale = "1ns/1ps"
plusargs  = ["+seed=1", "+seed=2", "+seed=3"]

# ============================================================================
# Drain of truncated rows
# ============================================================================
# Stalls past the truncated-row list and the saturated count, drained in
# bursts with and without line starts, with settings updates held across.
[[extra_bench]]
top       = "sld_drain_tb"
files     = ["model/sld_model_pkg.sv", "tb/sld_tb_pkg.sv", "tests/sld_drain_tb.sv"]
inc       = ["tb"]
timescale = "1ns/1ps"
plusargs  = ["+seed=1", "+seed=2", "+seed=3"]

# ============================================================================
# Add-compare-select ties
# ============================================================================
# Rows whose decision at one column turns on bit 0 of one predecessor cost,
# for each move into every column, rows whose final cost lies at 1021 to
# 1024, and the pointer words read back through the test port.
[[extra_bench]]
top       = "sld_recursion_tb"
files     = ["model/sld_model_pkg.sv", "tb/sld_tb_pkg.sv", "tests/sld_recursion_tb.sv"]
inc       = ["tb"]
timescale = "1ns/1ps"
plusargs  = ["+seed=1", "+seed=2", "+seed=3"]

# ============================================================================
# Row order around truncated rows
# ============================================================================
# Rows that wait behind a truncated row, with and without blanking, empty
# rows and frame copies, and random stalls checked against the model.
[[extra_bench]]
top       = "sld_order_tb"
files     = ["model/sld_model_pkg.sv", "tb/sld_tb_pkg.sv", "tests/sld_order_tb.sv"]
inc       = ["tb"]
timescale = "1ns/1ps"
plusargs  = ["+seed=1", "+seed=2", "+seed=3"]
