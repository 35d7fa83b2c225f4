# ----------------------------------------------------------------------------
# finish.tcl  Timing, checks and views of a changed database
# ----------------------------------------------------------------------------
source flow/lib.tcl
source eco/wires.tcl
source eco/spare_map.tcl
source eco/check_spares.tcl

set flow_dir [expr {[info exists ::env(SLD_ECO_DIR)] ? $::env(SLD_ECO_DIR) : "build/eco"}]
if {[info exists ::env(ECO_THREADS)]} { set thread_count $::env(ECO_THREADS) }
open_stage route
set ::env(ECO_MAP) $flow_dir/change_map.tcl
puts "eco final: change map [eco_map_load]"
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

# Paths through the nets whose pins changed, with their slew and load
set channel [open $flow_dir/route_nets.txt]
set changed_nets [split [string trim [read $channel]] "\n"]
close $channel

set channel [open $report_dir/changed_nets.txt w]
puts $channel [format "%-30s %-6s %-5s %9s" net corner check slack]
foreach name $changed_nets {
    if {[llength [get_pins -quiet -of_objects [get_nets $name]]] < 2} continue
    foreach {corner delay} {slow max fast min} {
        set paths [find_timing_paths -through [get_nets $name] -path_delay $delay -scenes $corner]
        set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
        puts $channel [format "%-30s %-6s %-5s %9s" $name $corner $delay $slack]
    }
}
close $channel

sta::redirect_file_begin $report_dir/changed_paths.txt
foreach name $changed_nets {
    if {[llength [get_pins -quiet -of_objects [get_nets $name]]] < 2} continue
    puts "\n==== $name"
    report_checks -through [get_nets $name] -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 3
    report_checks -through [get_nets $name] -path_delay min -scenes fast -fields {slew capacitance fanout} -digits 3
}
puts "\n==== slew at slow"
foreach name $changed_nets {
    foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        puts [format "%-30s %-44s %9.3f" $name [get_full_name $pin] $slew]
    }
}
sta::redirect_file_end
puts "eco final: paths through [llength $changed_nets] changed nets in $report_dir/changed_nets.txt"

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
