# ----------------------------------------------------------------------------
# eco.tcl  Timing and electrical repair on the routed database
# ----------------------------------------------------------------------------
source flow/lib.tcl

# Each round repairs the database of the round before it.
set from_stage $::env(SLD_ECO_FROM)
set to_stage   $::env(SLD_ECO_TO)
open_stage $from_stage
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
set_layers_and_cells
remove_fillers
global_route -start_incremental
estimate_parasitics -placement
read_routed_timing $from_stage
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
# Late clk branches on extracted parasitics
# ----------------------------------------------------------------------------
# The targets are the tree's own register mean at slow and the window that
# the tree stage balances to, so a tree that routing left inside the window
# gets nothing from this round. A late branch (chosen below), a tree buffer
# or a clock gate, functional or spare, moves its input to the net of the
# same gate's tree (or of the free tree) whose 8x or 16x driver has room, on
# the same side of the macros. A buffer's new driver lies within late_span of
# its present driver; a gate's lies within late_span of the gate's clock pin
# and is judged against the arrival at that pin, because a gate is late
# where the route of its clock input is long. The clock net of the spare
# gate of code_unit_1 in release 2.2 was routed through the next gap of the
# macro row, 1,420 um of wire for 820 um in 2.1, and reached the gate with
# 0.28 ns of slew at slow, which put its two flip-flops 0.18 ns behind the
# mean. The move is planned here and made after repair, like the macro moves
# below, and the gates and leaves are judged on the arrivals that it is
# expected to give.
set window    $clock_balance_window
set half      [expr {$window / 2}]
set late_span 250
proc net_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}

# Clock input and output of a tree buffer or a clock gate
proc is_clock_gate {inst} {
    return [string match sg13g2_slgcp* [[$inst getMaster] getName]]
}
proc clock_input {inst} {
    return [$inst findITerm [expr {[is_clock_gate $inst] ? "CLK" : "A"}]]
}
proc clock_output {inst} {
    return [$inst findITerm [expr {[is_clock_gate $inst] ? "GCLK" : "X"}]]
}

# The clock gate above a clock net, or "free"
proc clock_domain {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver [net_driver $net]
        if {$driver eq ""} { return "" }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_slgcp* $master]} { return [[$driver getInst] getName] }
        if {![string match sg13g2_buf_* $master]} { return "" }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return free
}

set row_low  ""
set row_high ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] <= [[$block getCoreArea] yMin]} continue
    if {$row_low eq "" || [$box yMin] < $row_low} { set row_low [$box yMin] }
    if {$row_high eq "" || [$box yMax] > $row_high} { set row_high [$box yMax] }
}
proc crosses_row {y0 y1} {
    return [expr {min($y0, $y1) < $::row_low && max($y0, $y1) > $::row_high}]
}

set register_arrivals [lmap pin [all_registers -clock clk -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    get_property $pin arrival_max_rise
}]
set tree_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
puts [format "eco %s: clk registers %.3f to %.3f ns at slow, mean %.3f ns, window %.2f ns" $to_stage \
    [tcl::mathfunc::min {*}$register_arrivals] [tcl::mathfunc::max {*}$register_arrivals] $tree_mean $window]
set candidates {}
foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^sg13g2_buf_(8|16)$} [[[$driver getInst] getMaster] getName]]} continue
    if {[llength [$net getITerms]] - 1 >= $clock_cluster_size || [clock_port $net] ne "clk"} continue
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getInst] findITerm RESET_B] ne "NULL"} { set registers 1 }
    }
    if {$registers} continue
    lassign [$driver getAvgXY] found x y
    lappend candidates [list $net [clock_domain $net] [get_property [get_pins [$driver getName]] arrival_max_rise] $x $y]
}

# Each tree buffer, and each clock gate, is judged on every register below
# it up to the next gate. The highest branch whose registers all lie more
# than half the window behind the mean, and whose latest lies more than the
# window behind it, moves whole, because
# single leaves moved beside a late branch in the second 1.2 build loaded the
# nets above the rest. A moved buffer takes the candidate that brings its
# latest register nearest half the window behind the mean, not the earliest,
# since a move of 0.3 ns in that build broke hold on a path that timing
# repair had already passed. Candidates are shared while they have room
# under the fanout limit.
set subtree [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set arrival [get_property $pin arrival_max_rise]
    set net [$iterm getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver [net_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set gate [is_clock_gate $inst]
        if {!$gate && ![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
        set name [$inst getName]
        if {[dict exists $subtree $name]} {
            lassign [dict get $subtree $name] low high pins
            dict set subtree $name [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}] [lappend pins [get_full_name $pin]]]
        } else {
            dict set subtree $name [list $arrival $arrival [list [get_full_name $pin]]]
        }
        if {$gate} break
        set net [[$inst findITerm A] getNet]
    }
}
proc late_subtree {name} {
    if {![dict exists $::subtree $name]} { return 0 }
    lassign [dict get $::subtree $name] low high
    return [expr {$low > $::tree_mean + $::half && $high > $::tree_mean + $::window}]
}
set room [dict create]
foreach candidate $candidates {
    set net [lindex $candidate 0]
    dict set room [$net getName] [expr {$clock_cluster_size - ([llength [$net getITerms]] - 1)}]
}
# Late buffers are taken from the root down. One whose move finds no
# candidate leaves the choice to the late buffers below it: the back-end
# control registers south of the row sit two levels below the root of their
# gate's tree, which has no earlier net of its own.
set late_buffers {}
dict for {name record} $subtree {
    if {![late_subtree $name]} continue
    set inst [$block findInst $name]
    set driver [net_driver [[clock_input $inst] getNet]]
    lappend late_buffers [list $name [get_property [get_pins [$driver getName]] arrival_max_rise]]
}
proc moved_above {inst} {
    set net [[clock_input $inst] getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver [net_driver $net]
        if {$driver eq ""} { return 0 }
        set above [$driver getInst]
        if {[dict exists $::moved_buffers [$above getName]]} { return 1 }
        if {![string match sg13g2_buf_* [[$above getMaster] getName]]} { return 0 }
        set net [[$above findITerm A] getNet]
    }
    return 0
}
set moved_buffers [dict create]
set late_moves {}
set late_change [dict create]
foreach late [lsort -real -index 1 $late_buffers] {
    set name [lindex $late 0]
    set record [dict get $subtree $name]
    set inst [$block findInst $name]
    set input [clock_input $inst]
    set driver [net_driver [$input getNet]]
    if {[moved_above $inst]} continue
    lassign $record low worst pins
    set output [[clock_output $inst] getNet]
    set domain [clock_domain [$input getNet]]
    if {[is_clock_gate $inst]} {
        # A gate is judged from its clock pin. Its registers keep no change
        # of a buffer moved below it.
        if {[llength [lmap pin $pins {if {![dict exists $late_change $pin]} continue; set pin}]]} continue
        lassign [$input getAvgXY] found dx dy
        set present [get_property [get_pins [$input getName]] arrival_max_rise]
    } else {
        lassign [$driver getAvgXY] found dx dy
        set present [get_property [get_pins [$driver getName]] arrival_max_rise]
    }
    set target [expr {$tree_mean + $half}]
    set best ""
    foreach candidate $candidates {
        lassign $candidate net net_domain arrival x y
        if {$net_domain ne $domain || $net eq [$input getNet] || $net eq $output} continue
        if {[dict get $room [$net getName]] < 1} continue
        set distance [expr {abs($x - $dx) + abs($y - $dy)}]
        if {$distance > 1000 * $late_span || [crosses_row $y $dy]} continue
        set change [expr {$arrival - $present + 0.0004 * $distance / 1000.0}]
        set moved [expr {$worst + $change}]
        if {$change > -0.04 || $moved < $tree_mean} continue
        if {$best eq "" || abs($moved - $target) < abs($best_worst - $target)} {
            set best $net; set best_worst $moved; set best_change $change
        }
    }
    if {$best eq ""} continue
    lappend late_moves $input $best
    dict set moved_buffers $name 1
    foreach pin $pins { dict set late_change $pin $best_change }
    dict incr room [$best getName] -1
    puts [format "eco %s: %s, %d registers at %.3f to %.3f ns against the mean of %.3f ns, moves from %s to %s, %+.3f ns expected" \
        $to_stage $name [llength $pins] $low $worst $tree_mean [[$input getNet] getName] [$best getName] $best_change]
}

# ----------------------------------------------------------------------------
# Early clock gates of clk on extracted parasitics
# ----------------------------------------------------------------------------
# A gate whose registers' mean lies more than half the window and half a
# stage ahead of the mean gets a chain of 4x buffers in front of its clock
# input, about 0.13 ns each at slow, so that its whole tree moves and the
# paths within it keep their skew. The spare gates stay as placed.
set gate_stage   0.13
set gate_buffers 0
set gate_count   0
set domain_pins [dict create]
set pin_arrival [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    dict lappend domain_pins [clock_domain [$iterm getNet]] [get_full_name $pin]
    dict set pin_arrival [get_full_name $pin] [get_property $pin arrival_max_rise]
}

foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    if {![dict exists $domain_pins [$inst getName]]} continue
    set pins [dict get $domain_pins [$inst getName]]
    set values [lmap pin $pins {expr {[dict get $pin_arrival $pin] + ([dict exists $late_change $pin] ? [dict get $late_change $pin] : 0.0)}}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set stages [expr {round(($tree_mean - $half - $mean) / $gate_stage)}]
    if {$stages < 1} continue
    set clock_pin [get_pins [$inst getName]/CLK]
    lassign [[$inst findITerm CLK] getAvgXY] found x y
    for {set stage 0} {$stage < $stages} {incr stage} {
        insert_buffer -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin -buffer_cell sg13g2_buf_4 \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name clkbuf_gate_$gate_buffers -net_name clknet_gate_$gate_buffers
        incr gate_buffers
    }
    foreach pin $pins {
        set change [expr {([dict exists $late_change $pin] ? [dict get $late_change $pin] : 0.0) + $stages * $gate_stage}]
        dict set late_change $pin $change
    }
    puts [format "eco %s: %s at %+.3f ns from the mean delayed by %d buffers" $to_stage [$inst getName] \
        [expr {$mean - $tree_mean}] $stages]
    incr gate_count
}
puts [format "eco %s: %d clock gates delayed towards the mean by %d buffers" $to_stage $gate_count $gate_buffers]

# ----------------------------------------------------------------------------
# Early leaves of clk on extracted parasitics
# ----------------------------------------------------------------------------
# Every leaf net whose registers all come more than the window ahead of the
# mean at slow gets a buffer in front of them, when that keeps them ahead of
# the latest.
set wide_leaf    100
set leaf_delay   0.20
set launch_margin 0.25
set arrivals [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
    set name [get_full_name $pin]
    set change [expr {[dict exists $late_change $name] ? [dict get $late_change $name] : 0.0}]
    # Registers keep the arrival read before the gate buffers went in, since
    # their change already counts the buffers.
    set arrival [expr {[dict exists $pin_arrival $name] ? [dict get $pin_arrival $name] : [get_property $pin arrival_max_rise]}]
    dict set arrivals $name [expr {$arrival + $change}]
}
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]

# No leaf is delayed past latest_cap, so that a few late registers that no
# move could bring earlier do not carry the whole tree over the insertion
# limit of 2.00 ns. The clock report's arrival, the mean of the early and
# late derated arrivals, read about 0.12 ns below this late arrival in the
# builds of 1.1 and 1.2.
set latest_cap 2.00
set latest [expr {min($latest, $latest_cap)}]
set leaves [dict create]
dict for {name arrival} $arrivals {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    dict lappend leaves [[$iterm getNet] getName] $name
}
set early_leaves 0
dict for {net_name pins} $leaves {
    set late [tcl::mathfunc::max {*}[lmap pin $pins {dict get $arrivals $pin}]]
    if {$late >= $tree_mean - $window || $late + $leaf_delay > $latest} continue

    # A leaf whose registers launch a path with little setup slack is left
    # early. Delaying one broadcast group's leaf in the first 1.2 build put
    # 0.42 ns of skew against a column's add-compare-select path.
    set launch_slack [tcl::mathfunc::min {*}[lmap pin $pins {
        get_property [get_pins [string map {/CLK /Q} $pin]] slack_max
    }]]
    if {$launch_slack < $leaf_delay + $launch_margin} continue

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
    incr early_leaves
}

puts [format "eco %s: clk arrivals %.3f to %.3f ns at slow, %d early leaves delayed" \
    $to_stage $earliest $latest $early_leaves]

# ----------------------------------------------------------------------------
# Slow clock pins
# ----------------------------------------------------------------------------
# A tree net that the router takes around a macro can leave its register
# pins with a slew over the 150 ps limit at typical (168 ps on six control
# registers of the first 1.1 runs). Those pins get a buffer of their own at
# their centroid, so the long wire ends at one buffer input. The threshold
# is set at slow, where slews run about 1.25 times those at typical (six
# control registers of the first 1.2 release read 0.184 ns at slow and
# 0.148 ns at typical), so 0.15 ns at slow keeps typical near 120 ps. The
# 0.20 ns of 1.1 let pins up to about 160 ps at typical pass.
set pin_slew_limit 0.15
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

# A tree that needs more buffers than this was not balanced at its stage.
set clock_buffers [expr {$gate_buffers + $early_leaves + $slow_buffers}]
puts "eco $to_stage: $clock_buffers clock buffers added ($gate_buffers at gates, $early_leaves at leaves, $slow_buffers for slew), at most $clock_eco_buffers"
if {$clock_buffers > $clock_eco_buffers} {
    error "eco $to_stage: $clock_buffers clock buffers needed, more than $clock_eco_buffers"
}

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

# The sign-off extraction read a code bank's test address pin 0.4 ps over
# its 0.595 ns limit where this extraction left the flow's 10% margin, so the
# round repairs slew with 20% to spare.
set macro_slew_margin 20

# The flow's own 1 ns slew limit, as at global route
set_max_transition 1.0 [current_design]
repair_design -slew_margin $macro_slew_margin -cap_margin $cap_margin

# Setup repair sizes and swaps but inserts no buffers. Routed nets that the
# router took around a block carry a long wire in their parasitics, so a
# rebuffered net got a chain of 13 1x buffers between two pins a few um
# apart, which held 1.45 ns of the worst path once the net was routed again.
repair_timing -setup -skip_buffering -setup_margin $eco_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10

# A tree buffer that a move leaves with no load is removed, with any buffer
# above it that is then left with none.
set dirty_nets {}
foreach {input net} $late_moves {
    set old [$input getNet]
    lappend dirty_nets [$old getName] [$net getName]
    $input disconnect
    $input connect $net
    while {[llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
        set driver [net_driver $old]
        if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
        set above [[[$driver getInst] findITerm A] getNet]
        puts "eco $to_stage: [[$driver getInst] getName] drives no load after the moves and is removed"
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $old
        lappend dirty_nets [$above getName]
        set old $above
    }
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

# New diodes take their sites from the cells there, which then move and are
# routed again with the repaired cells.
foreach name [cells_under [place_macro_diodes]] { dict unset before $name }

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
foreach diode [place_late_diodes] { lappend dirty_nets [[[$diode findITerm A] getNet] getName] }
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
check_macro_diodes
check_spares
save_stage $to_stage
