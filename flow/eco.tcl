# ----------------------------------------------------------------------------
# eco.tcl  Timing and electrical repair on the routed database
# ----------------------------------------------------------------------------
source flow/lib.tcl

# Each round repairs the database of the round before it.
set from_stage $::env(SLD_ECO_FROM)
set to_stage   $::env(SLD_ECO_TO)
open_stage $from_stage
read_timing 1
set_thread_count $route_thread_count
set report_dir $flow_dir/reports
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# The incremental route starts before the parasitics are read, since its start
# leaves the estimator inconsistent with annotated nets (EST-0104). Placement
# estimates are set ahead of the SPEF, so that the nets that repair changes
# are estimated again rather than taken from a wire load model.
remove_fillers
global_route -start_incremental
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/${from_stage}_$corner.spef
}
report_slack "routed $from_stage:"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${from_stage}_electrical.txt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Every cell is recorded with its master, place and nets, so that only new,
# resized and removed cells move and only their nets are routed again.
set before [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend nets [$net getName] }
    }
    dict set before [$inst getName] [list [[$inst getMaster] getName] $nets]
}

# The sign-off extraction read one read data register's load 0.5 fF over its
# 300 fF limit where this extraction, capacitance scaled by 1.12, left 10%
# to spare, so loads are repaired to 80% of their limit.
set cap_margin 20

# The flow's own 1 ns slew limit, as at global route
set_max_transition 1.0 [current_design]
repair_design -slew_margin $eco_slew_margin -cap_margin $cap_margin
repair_timing -setup -hold -setup_margin $eco_setup_margin -hold_margin $hold_margin \
    -repair_tns 100 -max_buffer_percent 10

set changed {}
set dirty_nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq $master} {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
        continue
    }
    lappend changed $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend dirty_nets [$net getName] }
    }
}
set removed 0
dict for {name record} $before {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
        lappend dirty_nets {*}[lindex $record 1]
    }
}

detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

set rerouted 0
foreach name [lsort -unique $dirty_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr rerouted }
}
global_route -end_incremental -congestion_report_file $report_dir/${to_stage}_congestion.rpt
puts "eco $to_stage: [llength $changed] cells added or resized, $removed removed, $rerouted nets rerouted"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
set route_args [list -droute_end_iter 64 -verbose 1 \
    -output_drc $report_dir/${to_stage}_drc.rpt -output_maze $flow_dir/${to_stage}_maze.log]
detailed_route {*}$route_args
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_route {*}$route_args
}
check_antennas -report_file $report_dir/${to_stage}_antennas.rpt

filler_placement $fill_cells
global_connect
check_placement -verbose
if {![design_is_routed]} { error "the ECO route left unrouted nets" }
save_stage $to_stage
