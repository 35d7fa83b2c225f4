# ----------------------------------------------------------------------------
# post_cts.tcl  Timing repair with propagated clocks
# ----------------------------------------------------------------------------
source flow/lib.tcl

open_stage cts
read_timing 1
estimate_parasitics -placement
report_slack "after cts:"
report_clock_skew -setup

repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
estimate_parasitics -placement
report_slack "after hold repair:"

repair_timing -setup -setup_margin $setup_margin -repair_tns 100
estimate_parasitics -placement
report_slack "after setup repair:"

detailed_placement
check_placement
estimate_parasitics -placement
report_slack "post cts:"
check_constraints

check_spares
save_stage post_cts
