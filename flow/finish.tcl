# ----------------------------------------------------------------------------
# finish.tcl  Extraction, final timing and the final views
# ----------------------------------------------------------------------------
source flow/lib.tcl

open_stage close
set report_dir $flow_dir/reports
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supplies of the new cells
# ----------------------------------------------------------------------------
global_connect
check_macros_and_supplies

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# Sign-off extracts again. These files serve the flow's own report and the
# hand-off views.
file copy -force $flow_dir/close.spef $flow_dir/final.spef
foreach corner {slow fast} {
    file copy -force $flow_dir/close_$corner.spef $flow_dir/final_$corner.spef
}
read_routed_timing final

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
report_slack "final:"
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $report_dir/final_setup_end.txt
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 3 > $report_dir/final_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end > $report_dir/final_hold_end.txt
report_checks -path_delay min -scenes fast -fields {slew capacitance fanout} -digits 3 > $report_dir/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.txt
report_clock_skew -setup > $report_dir/final_skew.txt
check_constraints

lassign [cell_area_um2] cells_um2 macros_um2
set core [$block getCoreArea]
set core_um2 [expr {double([$core dx]) * [$core dy] / 1e6}]
puts [format "final: cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
    $cells_um2 $macros_um2 [expr {100 * ($cells_um2 + $macros_um2) / $core_um2}]]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
write_verilog -include_pwr_gnd $flow_dir/final_pg.v
save_image -resolution 1.5 $report_dir/final.png
check_macro_diodes
check_spares
save_stage final
