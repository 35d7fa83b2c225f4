# ----------------------------------------------------------------------------
# close.tcl  Last setup and hold repair on the routed database
# ----------------------------------------------------------------------------
source flow/lib.tcl

open_stage eco
set_thread_count $route_thread_count
set report_dir $flow_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
set_layers_and_cells
remove_fillers
global_route -start_incremental
estimate_parasitics -placement
read_routed_timing eco
report_slack "closing from eco:"

# ----------------------------------------------------------------------------
# Repair of the endpoints left by the ECO round
# ----------------------------------------------------------------------------
# The ECO round repairs before its clock moves and its reroute, which move a
# few endpoints by up to 0.1 ns. Only cells on their paths change here, so
# the reroute stays small.
set before [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set before [$inst getName] [[$inst getMaster] getName]
}

set close_setup_margin 0.15
set close_hold_margin  0.05

# Setup repair sizes but does not buffer, so a long wire from a small gate to
# a single load stays on the path. Such a wire on a path under the margin gets
# an 8x buffer halfway. Run C of release 2.0 left a NAND2 in the north driving
# 317 fF into the edge bank's data register in the channel, 1.2 ns of its path.
set long_wire_um 200
set long_wires {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 50 -slack_max $close_setup_margin] {
    if {[string match */RESET_B [get_full_name [$path_end pin]]]} continue
    foreach pin [[$path_end path] pins] {
        if {[sta::is_clock $pin] || [sta::pin_direction $pin] ne "output" || [$pin is_top_level_port]} continue
        set net [get_nets -of_objects $pin]
        set loads [get_pins -of_objects $net -filter "direction==input"]
        if {[llength $loads] != 1 || [get_property $net name] in $long_wires} continue
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x0 y0
        lassign [[sta::sta_to_db_pin $loads] getAvgXY] found x1 y1
        if {abs($x1 - $x0) + abs($y1 - $y0) < 1000 * $long_wire_um} continue
        set name [get_property $net name]
        lappend long_wires $name
        insert_buffer -net $net -load_pins $loads -buffer_cell sg13g2_buf_8 \
            -location [list [expr {($x0 + $x1) / 2000.0}] [expr {($y0 + $y1) / 2000.0}]] \
            -buffer_name closebuf_[llength $long_wires] -net_name closenet_[llength $long_wires]
        puts [format "close: %s buffered halfway, %.0f um from its driver to its load" $name \
            [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}]]
    }
}

repair_timing -setup -skip_buffering -setup_margin $close_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $close_hold_margin -max_buffer_percent 2
foreach name [cells_under [place_macro_diodes]] { dict unset before $name }

set changed {}
set dirty_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
        continue
    }
    lappend changed $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { lappend dirty_nets [$net getName] }
    }
}

detailed_placement
foreach diode [place_late_diodes] { lappend dirty_nets [[[$diode findITerm A] getNet] getName] }
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# The incremental route already drops the wires of most nets that repair
# touches. Any left are dropped here, so that every touched net is routed again.
set dirty_nets [lsort -unique $dirty_nets]
set rerouted 0
foreach name $dirty_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr rerouted }
}
global_route -end_incremental -congestion_report_file $report_dir/close_congestion.rpt
puts "close: [llength $changed] cells added or resized, [llength $dirty_nets] nets routed again, $rerouted of them dropped here"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
set route_args [list -droute_end_iter 64 -verbose 1 \
    -output_drc $report_dir/close_drc.rpt -output_maze $flow_dir/close_maze.log]
detailed_route {*}$route_args
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_route {*}$route_args
}
check_antennas -report_file $report_dir/close_antennas.rpt

filler_placement $fill_cells
global_connect
check_placement -verbose
if {![design_is_routed]} { error "the closing route left unrouted nets" }
check_macro_diodes
check_spares
save_stage close
