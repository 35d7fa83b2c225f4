# ----------------------------------------------------------------------------
# detail_route.tcl  Fill cells, detailed route and antenna repair
# ----------------------------------------------------------------------------
source flow/lib.tcl

open_stage global_route
read_timing 1
set_thread_count $route_thread_count
set report_dir $flow_dir/reports

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set route_args [list \
    -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5 \
    -output_drc $report_dir/detail_route_drc.rpt -output_maze $flow_dir/maze.log]
detailed_route {*}$route_args

# Each antenna repair adds diodes next to the failing gates and reroutes.
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_route {*}$route_args
}
check_antennas -report_file $report_dir/detail_route_antennas.rpt

# Fill cells go in once the diodes are placed. Decap cells are left out
# because they break the Metal1 spacing rule next to some cells.
filler_placement $fill_cells
check_placement -verbose

if {![design_is_routed]} { error "detailed route left unrouted nets" }
report_design_area
save_stage detail_route
