# ----------------------------------------------------------------------------
# detail_place.tcl  Port buffers, electrical repair and legal placement
# ----------------------------------------------------------------------------
source flow/lib.tcl

open_stage scan_stitch
read_timing

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
buffer_ports -buffer_cell sg13g2_buf_2
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
report_slack "after repair_design:"

repair_timing -setup -setup_margin $setup_margin -repair_tns 100
estimate_parasitics -placement
report_slack "after repair_timing:"

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_slack "detailed placement:"
check_constraints
report_design_area

check_spares
save_stage detail_place
