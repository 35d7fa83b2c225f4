# ----------------------------------------------------------------------------
# route.tcl  Route of the changed nets with every other net held
# ----------------------------------------------------------------------------
source flow/lib.tcl
source eco/wires.tcl

set eco_dir $::env(SLD_ECO_DIR)
read_kit
set_thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : $route_thread_count}]
read_def $eco_dir/connected.def
set block [ord::get_db_block]

set channel [open $eco_dir/route_nets.txt]
set route_nets [split [string trim [read $channel]] "\n"]
close $channel

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $route_nets} continue
    hold_net $net
    incr held
}
puts "route: $held nets held, [llength $route_nets] to route"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# Metal1 serves pin access only, as in the flow.
set_routing_layers -signal Metal2-Metal3
set_routing_adjustments
global_route -verbose -congestion_report_file $eco_dir/route_congestion.rpt
detailed_route \
    -droute_end_iter 64 -verbose 1 -output_drc $eco_dir/route_drc.txt
check_antennas -report_file $eco_dir/route_antennas.rpt

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------
set channel [open $eco_dir/route_wires.txt w]
foreach name $route_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    puts $channel [list $name [wire_paths $wire]]
}
close $channel
write_def $eco_dir/route_scratch.def
puts "route: wires of [llength $route_nets] nets written"
