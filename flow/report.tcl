# ----------------------------------------------------------------------------
# report.tcl  Placed timing, utilization, congestion and layout picture
# ----------------------------------------------------------------------------
source flow/lib.tcl

open_stage detail_place
read_timing
set report_dir $flow_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Timing at the slow corner, ideal clocks
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_slack "placed:"
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $report_dir/placed_setup_end.txt
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 3 > $report_dir/placed_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end > $report_dir/placed_hold_end.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/placed_electrical.txt
check_setup -verbose > $report_dir/placed_check_setup.txt

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
lassign [cell_area_um2] cells_um2 macros_um2
set core [[ord::get_db_block] getCoreArea]
set die  [[ord::get_db_block] getDieArea]
set core_um2 [expr {double([$core dx]) * [$core dy] / 1e6}]
puts [format "placed: die %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
    [expr {[$die dx] / 1000.0}] [expr {[$die dy] / 1000.0}] $cells_um2 $macros_um2 \
    [expr {100 * ($cells_um2 + $macros_um2) / $core_um2}]]

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
set_routing_adjustments
global_route -allow_congestion -verbose -congestion_report_file $report_dir/placed_congestion.rpt

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
save_image -resolution 1.5 $report_dir/placed.png
