# ----------------------------------------------------------------------------
# global_place.tcl  Timing- and routability-driven global placement
# ----------------------------------------------------------------------------
source flow/lib.tcl

open_stage pdn
read_timing
check_macros_and_supplies

global_placement -density $place_density -timing_driven -routability_driven

# The partial blockage of the south band serves this placer alone, since the
# legaliser takes it as a hard one.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}

estimate_parasitics -placement
report_slack "global placement:"
check_constraints

save_stage global_place
