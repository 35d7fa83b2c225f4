# ----------------------------------------------------------------------------
# global_route.tcl  Global route, repair on its parasitics, antennas
# ----------------------------------------------------------------------------
source flow/lib.tcl

open_stage post_cts
read_timing 1
set report_dir $flow_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Diodes at the macro edges
# ----------------------------------------------------------------------------
place_macro_diodes
place_around_clock_cells
place_late_diodes
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# First route
# ----------------------------------------------------------------------------
# Detailed routing starts only from a route without overflow, so a congested
# result is saved for the congestion map and the stage stops.
set_routing_adjustments
pin_access
if {[catch {global_route -congestion_iterations 100 -verbose \
        -congestion_report_file $report_dir/global_route_congestion.rpt} message]} {
    write_db $flow_dir/global_route_failed.odb
    error "global route: overflow left, see $report_dir/global_route_congestion.rpt ($message)"
}
estimate_parasitics -global_routing
report_slack "global route:"

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
set repair_slew_limit 1.0
# Long nets into the memory ports, left with slews of 1 to 1.5 ns at slow
# under the Liberty limit of 2.51 ns, lost up to 2 ns once routed. The flow
# repairs to a 1 ns limit of its own, which the sign-off constraints do not
# carry.
set_max_transition $repair_slew_limit [current_design]
repair_design
global_route -start_incremental
place_macro_diodes
detailed_placement
place_late_diodes
global_route -end_incremental -congestion_report_file $report_dir/global_route_repair_design.rpt
estimate_parasitics -global_routing
report_slack "after repair_design:"

repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin \
    -repair_tns 100 -max_buffer_percent 20
global_route -start_incremental
place_macro_diodes
detailed_placement
place_late_diodes
global_route -end_incremental -congestion_report_file $report_dir/global_route_repair_timing.rpt
estimate_parasitics -global_routing
report_slack "after repair_timing:"

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_margin
global_route -start_incremental
place_late_diodes
global_route -end_incremental -congestion_report_file $report_dir/global_route_diodes.rpt
global_connect
check_placement -verbose
check_macro_diodes
check_antennas -report_file $report_dir/global_route_antennas.rpt

estimate_parasitics -global_routing
report_slack "global route final:"
check_constraints
write_guides $flow_dir/route.guide
check_spares
save_stage global_route
