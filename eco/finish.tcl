# ----------------------------------------------------------------------------
# finish.tcl  Timing, checks and views of the release 1.3 database
# ----------------------------------------------------------------------------
source flow/lib.tcl
source eco/spare_map.tcl
source eco/check_spares.tcl

set flow_dir build/eco
open_stage route
read_timing 1
set report_dir $flow_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supplies and spares
# ----------------------------------------------------------------------------
# No cell was added, so global_connect is not run.
check_macros_and_supplies
check_eco_spares

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
file copy -force $flow_dir/route.spef $flow_dir/final.spef
foreach corner {slow fast} {
    file copy -force $flow_dir/route_$corner.spef $flow_dir/final_$corner.spef
    read_spef -corner $corner $flow_dir/final_$corner.spef
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
report_slack "eco final:"
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $report_dir/final_setup_end.txt
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 3 > $report_dir/final_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end > $report_dir/final_hold_end.txt
report_checks -path_delay min -scenes fast -fields {slew capacitance fanout} -digits 3 > $report_dir/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.txt
check_constraints

# Paths through the nets whose pins changed
set changed_nets {}
foreach {name function pins} $eco_spare_map {
    foreach {pin net} $pins { lappend changed_nets $net }
}
set changed_nets [lsort -unique $changed_nets]
set channel [open $report_dir/changed_nets.txt w]
foreach net $changed_nets {
    foreach {corner delay} {slow max fast min slow min fast max} {
        sta::redirect_string_begin
        report_checks -path_delay $delay -scenes $corner -through [get_nets $net] -fields {slew capacitance} -digits 3
        set text [sta::redirect_string_end]
        set slack "none"
        regexp {(-?[0-9.]+)\s+slack} $text -> slack
        puts $channel [format "%-26s %-4s %-3s slack %s" $net $corner $delay $slack]
        puts [format "eco changed net %-26s %-4s %-3s slack %s" $net $corner $delay $slack]
    }
}
close $channel
foreach net $changed_nets {
    report_checks -path_delay max -scenes slow -through [get_nets $net] -fields {slew capacitance fanout} -digits 3 >> $report_dir/changed_setup.txt
    report_checks -path_delay min -scenes fast -through [get_nets $net] -fields {slew capacitance fanout} -digits 3 >> $report_dir/changed_hold.txt
}

lassign [cell_area_um2] cells_um2 macros_um2
set core [$block getCoreArea]
set core_um2 [expr {double([$core dx]) * [$core dy] / 1e6}]
puts [format "eco final: cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
    $cells_um2 $macros_um2 [expr {100 * ($cells_um2 + $macros_um2) / $core_um2}]]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
write_verilog -include_pwr_gnd $flow_dir/final_pg.v
save_image -resolution 1.5 $report_dir/final.png
save_stage final
