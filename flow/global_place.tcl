# ----------------------------------------------------------------------------
# global_place.tcl  Timing- and routability-driven global placement
# ----------------------------------------------------------------------------
source flow/lib.tcl

open_stage pdn
read_timing
check_macros_and_supplies

global_placement -density $place_density -timing_driven -routability_driven

estimate_parasitics -placement
report_slack "global placement:"
check_constraints

save_stage global_place
