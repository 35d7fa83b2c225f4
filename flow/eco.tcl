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

# ----------------------------------------------------------------------------
# Clock branch procedures
# ----------------------------------------------------------------------------
proc is_register {inst} {
    return [expr {![[$inst getMaster] isBlock] && [$inst findITerm RESET_B] ne "NULL"}]
}

proc net_output {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}

# Register clock pins below a net, through buffers
proc branch_registers {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            lappend pins $iterm
        } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend pins {*}[branch_registers [[$inst findITerm X] getNet]]
        }
    }
    return $pins
}

# Nets at and below a buffer's output, which its input must never join
proc nets_below {inst} {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return {} }
    set net [[$inst findITerm X] getNet]
    set found [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend found {*}[nets_below [$iterm getInst]] }
    }
    return $found
}

# True when a straight or L-shaped route between two points must cross a
# macro, or the upper macro row as a whole.
proc route_crosses_macro {x0 y0 x1 y1} {
    if {![info exists ::route_macro_boxes]} {
        set block [ord::get_db_block]
        set core [$block getCoreArea]
        set ::route_macro_boxes {}
        set ::route_band {}
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            lappend ::route_macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[$box yMin] <= [$core yMin]} continue
            lassign $::route_band low high
            if {$low eq "" || [$box yMin] < $low} { set low [$box yMin] }
            if {$high eq "" || [$box yMax] > $high} { set high [$box yMax] }
            set ::route_band [list $low $high]
        }
    }
    foreach box $::route_macro_boxes {
        lassign $box bx0 by0 bx1 by1
        set spans_x [expr {$bx0 <= min($x0, $x1) && $bx1 >= max($x0, $x1)}]
        set between_y [expr {$by0 > min($y0, $y1) && $by1 < max($y0, $y1)}]
        set spans_y [expr {$by0 <= min($y0, $y1) && $by1 >= max($y0, $y1)}]
        set between_x [expr {$bx0 > min($x0, $x1) && $bx1 < max($x0, $x1)}]
        if {($spans_x && $between_y) || ($spans_y && $between_x)} { return 1 }
    }
    lassign $::route_band low high
    return [expr {$low ne "" && min($y0, $y1) < $low && max($y0, $y1) > $high}]
}

# Each branch root of a clock, a clock gate or a buffer that drives
# registers, whose registers' mean arrival lies more than window from the
# mean of every register is planned to move its clock input to the inner net
# of its own tree (the free tree, or the tree below the same gate) within
# span um of its present driver, on the same side of the macros, that brings
# that mean nearest the register mean. Arrivals are the timer's at the time
# of the call. Nothing is changed here. The result lists each move as the input pin, the
# net that it joins, the expected change of its arrival and its registers.
proc plan_clock_branches {clock label window span wire_delay fanout} {
    set block [ord::get_db_block]

    # Tree nets by domain: the free tree, reached from the port through
    # buffers alone, and the tree below each clock gate
    set domains [dict create]
    set pending [list [list [[$block findBTerm $clock] getNet] free]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net domain
        set pending [lrange $pending 1 end]
        dict set domains $net $domain
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                lappend pending [list [[$inst findITerm X] getNet] $domain]
            } elseif {[string match sg13g2_slgcp* $master] && $domain eq "free"} {
                lappend pending [list [[$inst findITerm GCLK] getNet] [$inst getName]]
            }
        }
    }

    # Branch roots: clock gates, and buffers that drive registers
    set roots {}
    dict for {net domain} $domains {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_slgcp* $master]} {
                lappend roots [list $iterm [branch_registers [[$inst findITerm GCLK] getNet]] $domain]
            } elseif {[string match sg13g2_buf_* $master]} {
                set direct 0
                foreach load [[[$inst findITerm X] getNet] getITerms] {
                    if {![$load isOutputSignal] && [is_register [$load getInst]]} { set direct 1 }
                }
                if {$direct} { lappend roots [list $iterm [branch_registers [[$inst findITerm X] getNet]] $domain] }
            }
        }
    }

    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[is_register [[sta::sta_to_db_pin $pin] getInst]]} { lappend arrivals [get_property $pin arrival_max_rise] }
    }
    set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

    # A root hangs only on an inner net of the tree, with no register on it,
    # and never below a root that has moved, whose arrivals are no longer
    # those read here.
    set room [dict create]
    dict for {net domain} $domains {
        set loads [expr {[llength [$net getITerms]] - 1}]
        if {[llength [$net getBTerms]] || $loads >= $fanout} continue
        set inner 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && [is_register [$iterm getInst]]} { set inner 0 }
        }
        if {!$inner} continue
        set driver [net_output $net]
        lassign [$driver getAvgXY] found x y
        dict set room $net [list $loads [get_property [get_pins [$driver getName]] arrival_max_rise] $x $y $domain]
    }

    set moves {}
    foreach root $roots {
        lassign $root input pins domain
        if {![llength $pins]} continue
        set mean [expr {[tcl::mathop::+ {*}[lmap pin $pins {get_property [get_pins [$pin getName]] arrival_max_rise}]] / [llength $pins]}]
        set shift [expr {$register_mean - $mean}]
        if {abs($shift) > $window} { lappend moves [list [expr {abs($shift)}] $input $shift $pins $domain] }
    }

    set planned {}
    set moved_below {}
    foreach move [lsort -real -decreasing -index 0 $moves] {
        lassign $move size input shift pins domain
        # The new wire is taken as the present one, from the present driver,
        # lengthened by the distance between the two drivers, so a root whose
        # wire already crosses a macro row keeps that crossing.
        set below [nets_below [$input getInst]]
        set input_arrival [get_property [get_pins [$input getName]] arrival_max_rise]
        set wanted [expr {$input_arrival + $shift}]
        set driver [net_output [$input getNet]]
        if {$driver eq ""} continue
        lassign [$driver getAvgXY] found dx dy
        set wire [expr {$input_arrival - [get_property [get_pins [$driver getName]] arrival_max_rise]}]
        set best ""
        set best_error [expr {abs($shift)}]
        dict for {net record} $room {
            lassign $record loads arrival x y net_domain
            if {$net_domain ne $domain || $net eq [$input getNet] || $net in $below || $net in $moved_below || $loads >= $fanout} continue
            set distance [expr {abs($x - $dx) + abs($y - $dy)}]
            if {$distance > 1000 * $span || [route_crosses_macro $x $y $dx $dy]} continue
            set estimate [expr {$arrival + $wire + $wire_delay * $distance / 1000.0}]
            set error [expr {abs($estimate - $wanted)}]
            if {$error < $best_error - 0.04} {
                set best $net
                set best_error $error
                set best_arrival $estimate
            }
        }
        if {$best eq ""} continue
        set old [$input getNet]
        set change [expr {$best_arrival - [get_property [get_pins [$input getName]] arrival_max_rise]}]
        dict set room $best [lreplace [dict get $room $best] 0 0 [expr {[lindex [dict get $room $best] 0] + 1}]]
        lappend moved_below {*}$below
        puts [format "%s: %s at %+.3f ns from the register mean moves from %s to %s" $label \
            [$input getName] [expr {-$shift}] [$old getName] [$best getName]]
        lappend planned [list $input $best $change $pins]
    }
    return $planned
}

# ----------------------------------------------------------------------------
# Branch latencies of clk on extracted parasitics
# ----------------------------------------------------------------------------
# A clock gate or free leaf whose registers come more than 0.08 ns from the
# register mean is planned to move to a tree net nearby whose arrival suits
# it, so that late branches come earlier instead of every other branch being
# delayed to them. The leaves below are judged on the arrivals that the moves
# are expected to give. The moves are made after repair, because a
# connection changed by hand leaves the parasitics inconsistent for the timer.
set branch_moves [plan_clock_branches clk "eco $to_stage" 0.08 250 0.0004 $clock_cluster_size]
set branch_change [dict create]
foreach move $branch_moves {
    lassign $move input net change pins
    foreach pin $pins { dict set branch_change [get_full_name [get_pins [$pin getName]]] $change }
}
puts "eco $to_stage: [llength $branch_moves] clock branch roots planned to move"

# ----------------------------------------------------------------------------
# Early leaves of clk on extracted parasitics
# ----------------------------------------------------------------------------
# The tree step judges the arrivals on placement parasitics, which read their
# spread about 0.1 ns narrower than the routed block. Here every leaf net
# whose registers all come more than skew_window ahead of the latest at slow
# gets a buffer in front of them, when that keeps them ahead of the latest.
set skew_window  0.20
set far_window   0.35
set wide_leaf    100
set leaf_delay   0.20
set far_leaves   0
set arrivals [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
    set name [get_full_name $pin]
    set change [expr {[dict exists $branch_change $name] ? [dict get $branch_change $name] : 0.0}]
    dict set arrivals $name [expr {[get_property $pin arrival_max_rise] + $change}]
}
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
set leaves [dict create]
dict for {name arrival} $arrivals {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    dict lappend leaves [[$iterm getNet] getName] $name
}
set early_leaves 0
dict for {net_name pins} $leaves {
    set values [lmap pin $pins {dict get $arrivals $pin}]
    set early [tcl::mathfunc::min {*}$values]
    set late  [tcl::mathfunc::max {*}$values]
    if {$early >= $latest - $skew_window || $late + $leaf_delay > $latest} continue

    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / 1000.0}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / 1000.0}]

    # A 4x buffer on a leaf spread over 300 um came 0.34 ns slow in the tree
    # step, so wide leaves get an 8x buffer.
    set spread [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
    set leaf_buffer [expr {$spread > $wide_leaf ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
    insert_buffer -net [get_nets $net_name] -load_pins [get_pins $pins] -buffer_cell $leaf_buffer \
        -location [list $x $y] -buffer_name clkbuf_eco_$early_leaves -net_name clknet_eco_$early_leaves

    # A leaf far ahead gets a second buffer, because one 8x buffer moved the
    # earliest leaves of the first 1.1 runs by only 0.12 ns.
    if {$early < $latest - $far_window && $late + 2 * $leaf_delay <= $latest} {
        set leaf_net [get_nets -of_objects [get_pins [lindex $pins 0]]]
        insert_buffer -net $leaf_net -load_pins [get_pins $pins] -buffer_cell $leaf_buffer \
            -location [list $x $y] -buffer_name clkbuf_eco_far_$early_leaves -net_name clknet_eco_far_$early_leaves
        incr far_leaves
    }
    incr early_leaves
}

puts [format "eco %s: clk arrivals %.3f to %.3f ns at slow, %d early leaves delayed, %d of them twice" \
    $to_stage $earliest $latest $early_leaves $far_leaves]

# ----------------------------------------------------------------------------
# Slow clock pins
# ----------------------------------------------------------------------------
# A tree net that the router takes around a macro can leave its register
# pins with a slew over the 150 ps limit at typical (168 ps on six control
# registers of the first 1.1 runs). Those pins get a buffer of their own at
# their centroid, so the long wire ends at one buffer input.
set pin_slew_limit 0.20
set slow_nets [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= $pin_slew_limit} continue
    dict lappend slow_nets [[[sta::sta_to_db_pin $pin] getNet] getName] [get_full_name $pin]
}
set slow_buffers 0
dict for {net_name pins} $slow_nets {
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / 1000.0}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / 1000.0}]
    insert_buffer -net [get_nets $net_name] -load_pins [get_pins $pins] -buffer_cell sg13g2_buf_8 \
        -location [list $x $y] -buffer_name clkbuf_slew_$slow_buffers -net_name clknet_slew_$slow_buffers
    incr slow_buffers
}
puts "eco $to_stage: $slow_buffers buffers for clock pins over $pin_slew_limit ns of slew at slow"

# ----------------------------------------------------------------------------
# SRAM clock pins on extracted parasitics
# ----------------------------------------------------------------------------
# The tree step hangs each macro on a leaf near its pin, and one code bank
# came 0.16 ns behind the register mean at slow, over its window of +0.15 ns.
# A macro more than macro_late behind the mean moves to the leaf of the
# register tree within macro_span of its pin, on the pin's side of the macro,
# whose driver arrives nearest the mean. The move is made after repair,
# because a connection changed by hand leaves the parasitics inconsistent for
# the timer.
set macro_late 0.08
set macro_span 400
set register_arrivals {}
dict for {name arrival} $arrivals {
    if {![[[[sta::sta_to_db_pin [get_pins $name]] getInst] getMaster] isBlock]} { lappend register_arrivals $arrival }
}
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
set leaf_drivers [dict create]
foreach net [$block getNets] {
    if {![string match clknet_leaf_*_clk_regs [$net getName]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
    }
    if {$loads > 6} continue
    lassign [$driver getAvgXY] found x y
    dict set leaf_drivers $net [list [get_property [get_pins [$driver getName]] arrival_max_rise] $x $y]
}
set leaf_drivers_all $leaf_drivers
set macro_moves {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm A_CLK]
    set arrival [dict get $arrivals [$pin getName]]
    if {$arrival - $register_mean <= $macro_late} continue
    lassign [$pin getAvgXY] found px py
    set box [$inst getBBox]
    set below [expr {$py - [$box yMin] < [$box yMax] - $py}]
    set best ""
    set best_gap 0
    dict for {net record} $leaf_drivers {
        if {$net eq [$pin getNet]} continue
        lassign $record leaf_arrival x y
        if {($below && $y > [$box yMin]) || (!$below && $y < [$box yMax])} continue
        if {abs($x - $px) + abs($y - $py) > 1000 * $macro_span} continue
        set gap [expr {abs($leaf_arrival - $register_mean)}]
        if {$best eq "" || $gap < $best_gap} { set best $net; set best_gap $gap }
    }
    if {$best eq "" || [lindex [dict get $leaf_drivers $best] 0] > $arrival - 0.05} continue
    lappend macro_moves $inst $best
    dict unset leaf_drivers $best
    puts [format "eco %s: %s at %+.3f ns from the register mean moves to %s, driven at %+.3f ns" $to_stage \
        [$inst getName] [expr {$arrival - $register_mean}] [$best getName] \
        [expr {[lindex [dict get $leaf_drivers_all $best] 0] - $register_mean}]]
}

# The sign-off extraction read one read data register's load 0.5 fF over its
# 300 fF limit where this extraction, capacitance scaled by 1.12, left 10%
# to spare, so loads are repaired to 80% of their limit.
set cap_margin 20

# The flow's own 1 ns slew limit, as at global route
set_max_transition 1.0 [current_design]
repair_design -slew_margin $eco_slew_margin -cap_margin $cap_margin

# Setup repair sizes and swaps but inserts no buffers. Routed nets that the
# router took around a block carry a long wire in their parasitics, so a
# rebuffered net got a chain of 13 1x buffers between two pins a few um
# apart, which held 1.45 ns of the worst path once the net was routed again.
repair_timing -setup -skip_buffering -setup_margin $eco_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10

set dirty_nets {}
foreach move $branch_moves {
    lassign $move input net
    lappend dirty_nets [[$input getNet] getName] [$net getName]
    $input disconnect
    $input connect $net
}
foreach {inst net} $macro_moves {
    lappend dirty_nets [[[$inst findITerm A_CLK] getNet] getName] [$net getName]
    foreach pin {A_CLK A_BIST_CLK} {
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        $iterm connect $net
    }
}
if {[llength $macro_moves]} { estimate_parasitics -placement }

set changed {}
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
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { lappend dirty_nets [$net getName] }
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
check_spares
save_stage $to_stage
