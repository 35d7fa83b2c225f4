# ----------------------------------------------------------------------------
# cts.tcl  Clock trees of clk and ring_clk
# ----------------------------------------------------------------------------
source flow/lib.tcl

open_stage detail_place
read_timing
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder would give the macros a tree of their own, clocked well ahead
# of the registers. Their clock pins are taken off for the build and hung on a
# leaf net of the register tree next to them afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {A_CLK A_BIST_CLK} {
        set iterm [$inst findITerm $pin]
        dict set macro_clocks $inst $pin [$iterm getNet]
        $iterm disconnect
    }
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 holds on clock nets too.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -tree_buf $clock_tree_buffer -sink_clustering_buffer $clock_leaf_buffer \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_span \
    -distance_between_buffers $clock_buffer_span {*}$clock_tree_options
repair_clock_nets

# ----------------------------------------------------------------------------
# Port buffer of clk
# ----------------------------------------------------------------------------
# The clk pin lies on the west edge and the tree's roots near the middle of
# the die. Driven from the port, the 700 um trunk net reached the first tree
# buffer 0.42 ns after the edge at slow, with a 0.24 ns slew. A 16x buffer
# beside the pin drives it instead.
set clock_bterm [$block findBTerm clk]
set clock_net   [$clock_bterm getNet]
lassign [[lindex [$clock_bterm getBPins] 0] getBoxes] pin_box
set port_loads [lmap iterm [$clock_net getITerms] {get_pins [$iterm getName]}]
insert_buffer -net [get_nets [$clock_net getName]] -load_pins $port_loads -buffer_cell $clock_root_buffer \
    -location [list [expr {([$pin_box xMax] + 10000) / 1000.0}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2000.0}]] \
    -buffer_name clkbuf_port_clk -net_name clknet_port_clk
puts "cts: [llength $port_loads] loads of the clk port moved behind clkbuf_port_clk"

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------
# A leaf net of the register tree qualifies when it is reached from the clock
# port through buffers alone and has room for two more loads. Nets of the
# tree builder's delay chains would clock a macro early, and so would a leaf
# of the tree that feeds the clock gates, which comes about 0.9 ns ahead of
# the registers.
proc ungated_leaf_nets {root} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {![string match clknet_leaf_*_${root}_regs [$net getName]]} continue
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
        }
        if {$driver eq "" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} continue
        if {$loads > 6} continue
        set trace $net
        set ungated 1
        while {![llength [$trace getBTerms]]} {
            set source ""
            foreach iterm [$trace getITerms] { if {[$iterm isOutputSignal]} { set source [$iterm getInst] } }
            if {$source eq "" || ![string match sg13g2_buf* [[$source getMaster] getName]]} { set ungated 0; break }
            set trace [[$source findITerm A] getNet]
        }
        if {$ungated && [[lindex [$trace getBTerms] 0] getName] eq $root} {
            lappend leaves [list $net [[$driver getInst] getLocation]]
        }
    }
    return $leaves
}

set leaves [ungated_leaf_nets clk]
dict for {inst pins} $macro_clocks {
    set pin_box [[$inst findITerm A_CLK] getBBox]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf net location
        lassign $location x y
        set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
        if {$best eq "" || $distance < $best_distance} { set best $net; set best_distance $distance }
    }
    if {$best eq ""} { error "no leaf net of clk for [$inst getName]" }
    foreach pin {A_CLK A_BIST_CLK} { [$inst findITerm $pin] connect $best }
    set leaves [lsearch -all -inline -not -index 0 $leaves $best]
    puts [format "cts: %s clocked from %s, %.0f um from its pin" [$inst getName] [$best getName] [expr {$best_distance / 1000.0}]]
}

# ----------------------------------------------------------------------------
# Tree nets across a macro
# ----------------------------------------------------------------------------
# The tree builder sees no macros, so a net can run from a buffer on one side
# of the upper macro row to sinks on the other, and the router then detours
# through a gap. One such net gave a register clock pin 267 ps of slew, and
# placement parasitics read the detours of release 1.3's tree 0.2 to 0.3 ns
# short, so the balance below could not hold once routed. A tree net may
# therefore cross the row only where one of its ends stands over a gap.
set macro_boxes {}
set row_boxes {}
set core_box [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes $box
    if {[$box yMin] > [$core_box yMin]} { lappend row_boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] }
}

# Upper macro row and its gaps
set band_low  ""
set band_high ""
foreach box $row_boxes {
    lassign $box x0 x1 y0 y1
    if {$band_low eq "" || $y0 < $band_low} { set band_low $y0 }
    if {$band_high eq "" || $y1 > $band_high} { set band_high $y1 }
}
set gaps {}
set row_boxes [lsort -integer -index 0 $row_boxes]
for {set i 1} {$i < [llength $row_boxes]} {incr i} {
    set left  [lindex $row_boxes [expr {$i - 1}] 1]
    set right [lindex $row_boxes $i 0]
    if {$right > $left} { lappend gaps [list $left $right] }
}
set gap_margin   [expr {round(1000 * $macro_halo)}]
set mouth_offset [expr {round(1000 * ($macro_halo + 5))}]

proc in_gap {x} {
    foreach gap $::gaps {
        lassign $gap low high
        if {$x > $low - $::gap_margin && $x < $high + $::gap_margin} { return 1 }
    }
    return 0
}

proc crosses_band {x0 y0 x1 y1} {
    if {$::band_low eq ""} { return 0 }
    if {!(min($y0, $y1) < $::band_low && max($y0, $y1) > $::band_high)} { return 0 }
    return [expr {![in_gap $x0] && ![in_gap $x1]}]
}

proc crosses_macro {x0 y0 x1 y1} {
    if {[crosses_band $x0 $y0 $x1 $y1]} { return 1 }
    foreach box $::macro_boxes {
        set spans_x [expr {[$box xMin] <= min($x0, $x1) && [$box xMax] >= max($x0, $x1)}]
        set between_y [expr {[$box yMin] > min($y0, $y1) && [$box yMax] < max($y0, $y1)}]
        set spans_y [expr {[$box yMin] <= min($y0, $y1) && [$box yMax] >= max($y0, $y1)}]
        set between_x [expr {[$box xMin] > min($x0, $x1) && [$box xMax] < max($x0, $x1)}]
        if {($spans_x && $between_y) || ($spans_y && $between_x)} { return 1 }
    }
    return 0
}

# Mouth of the gap on the shortest path from x0 to x1, on the side of y. Each
# tree net already sent through a gap counts as gap_crowding of extra path,
# because the ten clock nets that the first 2.0 build sent through the east
# gap came 0.10 to 0.15 ns slower routed than placement parasitics read them,
# where the six through the west gap matched.
set gap_crowding 100000
set gap_use [dict create]
proc gap_mouth {x0 x1 y} {
    set best ""
    foreach gap $::gaps {
        lassign $gap low high
        set x [expr {($low + $high) / 2}]
        set used [expr {[dict exists $::gap_use $x] ? [dict get $::gap_use $x] : 0}]
        set length [expr {abs($x0 - $x) + abs($x1 - $x) + $::gap_crowding * $used}]
        if {$best eq "" || $length < $best_length} { set best $x; set best_length $length }
    }
    dict incr ::gap_use $best
    set mouth_y [expr {$y < $::band_low ? $::band_low - $::mouth_offset : $::band_high + $::mouth_offset}]
    return [list $best $mouth_y]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}

proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc is_gate {inst} {
    return [string match sg13g2_slgcp* [[$inst getMaster] getName]]
}

proc load_count {net} {
    return [expr {[llength [$net getITerms]] - 1}]
}

proc centroid {iterms} {
    set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# Leaf nets by clock: clknet_leaf_N_CLOCK and clknet_L_I__leaf_CLOCK. A net
# below a leaf, such as a delay buffer's, takes the clock of that leaf.
proc leaf_clock {name} {
    if {[regexp {^clknet_(?:leaf_[0-9]+_|[0-9]+_[0-9]+__leaf_)(.+)$} $name -> clock]} { return $clock }
    return ""
}

proc net_clock {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set clock [leaf_clock [$net getName]]
        if {$clock ne ""} { return $clock }
        set driver [net_driver $net]
        if {$driver eq ""} { return "" }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Clock pins of registers, gates and macros across a macro from their driver
# move to the nearest leaf net of the same clock on their side. The rest, and
# buffer inputs, go behind a buffer of their own: at the mouth of a gap on
# their side where they cross the upper row, else at their centroid. A buffer
# whose loads all lie across the row moves to that mouth itself, which adds
# no stage. The crossings are judged on legal places, because the placer
# moves a buffer that the builder put inside a macro to the nearest free row,
# which can lie on the far side. In the first release of 1.2 a control leaf
# legalized south of the row left six registers north of it at 148 ps of
# clock pin slew.
proc move_crossing_loads {} {
    global block band_low leaf_nets clock_cluster_size clock_buffer_span crossing_buffer
    global split_nets moved_loads moved_buffers
    set changes 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
        set driver [net_driver $net]
        if {$driver eq ""} continue
        lassign [$driver getAvgXY] found x0 y0
        set far {}
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver} continue
            # A buffer of this pass stands beside its loads on purpose, and
            # buffering it again only starts a chain.
            if {[string match clkbuf_cross_* [[$iterm getInst] getName]]} continue
            lassign [$iterm getAvgXY] found x1 y1
            if {[crosses_macro $x0 $y0 $x1 $y1]} { lappend far $iterm }
        }
        if {![llength $far]} continue

        # Whole buffer to the gap
        set inst [$driver getInst]
        lassign [centroid $far] x1 y1
        set south [lmap iterm $far {expr {[lindex [$iterm getAvgXY] 2] < $band_low}}]
        if {[llength $far] == [load_count $net] && [crosses_band $x0 $y0 $x0 $y1] && [llength [lsort -unique $south]] == 1
                && [is_buffer $inst] && [$inst getName] ne "clkbuf_port_clk"} {
            lassign [gap_mouth $x0 $x1 $y1] x y
            $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
            puts [format "cts: %s moved to the gap at (%.0f, %.0f) with its %d loads" [$inst getName] \
                [expr {$x / 1000.0}] [expr {$y / 1000.0}] [llength $far]]
            incr moved_buffers
            incr changes
            continue
        }

        # Nearest leaf of the same clock with room, on the load's side
        set clock [net_clock $net]
        set left {}
        foreach iterm $far {
            lassign [$iterm getAvgXY] found x1 y1
            set best ""
            set best_distance 0
            if {![is_buffer [$iterm getInst]] && [dict exists $leaf_nets $clock]} {
                foreach leaf [dict get $leaf_nets $clock] {
                    if {$leaf eq $net || [load_count $leaf] >= $clock_cluster_size} continue
                    set leaf_driver [net_driver $leaf]
                    if {$leaf_driver eq ""} continue
                    lassign [$leaf_driver getAvgXY] found x2 y2
                    if {[crosses_macro $x2 $y2 $x1 $y1]} continue
                    set distance [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
                    if {$best eq "" || $distance < $best_distance} { set best $leaf; set best_distance $distance }
                }
            }
            if {$best ne "" && $best_distance <= 1000 * $clock_buffer_span} {
                $iterm disconnect
                $iterm connect $best
                puts [format "cts: %s moved from %s to %s, %.0f um from its driver" [$iterm getName] [$net getName] \
                    [$best getName] [expr {$best_distance / 1000.0}]]
                incr moved_loads
                incr changes
            } else {
                lappend left $iterm
            }
        }
        if {![llength $left]} continue

        lassign [centroid $left] x y
        if {[crosses_band $x0 $y0 $x0 $y]} { lassign [gap_mouth $x0 $x $y] x y }
        insert_buffer -net [get_nets [$net getName]] -load_pins [lmap iterm $left {get_pins [$iterm getName]}] \
            -buffer_cell $crossing_buffer -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name clkbuf_cross_$split_nets -net_name clknet_cross_$split_nets
        puts [format "cts: %d loads of %s moved behind a buffer at (%.0f, %.0f)" [llength $left] [$net getName] \
            [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        incr split_nets
        incr changes
    }
    return $changes
}

set leaf_nets [dict create]
foreach net [$block getNets] {
    set clock [leaf_clock [$net getName]]
    if {$clock ne ""} { dict lappend leaf_nets $clock $net }
}
set crossing_buffer sg13g2_buf_8
set split_nets    0
set moved_loads   0
set moved_buffers 0
set crossing_passes 6
for {set pass 1} {$pass <= $crossing_passes} {incr pass} {
    detailed_placement
    set changes [move_crossing_loads]
    puts "cts: crossing pass $pass on legal places, $changes changes"
    if {!$changes} break
}
if {$changes} {
    error "cts: clock pins still across a macro from their driver after $crossing_passes passes"
}
puts "cts: $moved_loads clock pins across a macro moved to another leaf, $moved_buffers buffers moved to a gap, $split_nets given a buffer"

# ----------------------------------------------------------------------------
# Balance of the gated and free branches
# ----------------------------------------------------------------------------
# The tree builder balances the clock gates' branches against the free tree
# on its own delay model only, which left the registers of release 1.3 0.33 ns
# apart at slow on placement parasitics and 0.54 ns once routed. Each branch
# is judged here on the timer's arrivals at slow. A branch is the highest
# tree cell (buffer or clock gate) whose registers all lie on one side of the
# target and whose mean lies outside the window around it, or the registers
# hung straight on a net that also drives tree cells. Early branches get a 2x
# buffer at their input, the cell of least delay that drives a branch root
# (about 0.13 ns at slow). In the first passes a late branch moves its input
# to an earlier net of its own tree, driven by an 8x or 16x buffer within
# balance_span, and where its tree has no such net its clock gate moves
# instead, so that the gate's other branches are then delayed to it (the
# back-end control gate's registers in the south-east corner). Moves of large
# branches are inexact and shift the nets that they join, so the later passes
# move branches of at most small_branch registers only, towards a target just
# under the latest registers.
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
set balance_passes 12
set move_passes    4
set small_branch   16
set balance_span   [expr {2000 * $clock_buffer_span}]
set wire_delay     0.0001
set delay_buffer   sg13g2_buf_2
set half           [expr {$clock_balance_window / 2}]
set balance_buffers 0
set balance_moves   0

proc input_of {inst} {
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm CLK] }
    return $iterm
}

proc arrival {iterm} {
    return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}

proc register_pins {} {
    set iterms {}
    foreach pin [all_registers -clock clk -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {![[[$iterm getInst] getMaster] isBlock]} { lappend iterms $iterm }
    }
    return $iterms
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock port and the gate above a net, or free
proc clock_domain {net} {
    set port [clock_port $net]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver [net_driver $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[is_gate $inst]} { return [list $port [$inst getName]] }
        if {![is_buffer $inst]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return [list $port free]
}

proc cells_above {net} {
    set cells {}
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver [net_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        lappend cells [$inst getName]
        set input [input_of $inst]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return $cells
}

# Chosen cells with no chosen cell above them
proc highest {chosen} {
    set kept [dict create]
    dict for {name mean} $chosen {
        set inst [[ord::get_db_block] findInst $name]
        set covered 0
        foreach cell [cells_above [[input_of $inst] getNet]] {
            if {[dict exists $chosen $cell]} { set covered 1; break }
        }
        if {!$covered} { dict set kept $name $mean }
    }
    return $kept
}

for {set pass 1} {$pass <= $balance_passes} {incr pass} {
    estimate_parasitics -placement
    set moving [expr {$pass <= $move_passes}]

    # Registers below each tree cell, and those on nets with tree cells
    set below [dict create]
    set mixed [dict create]
    set arrivals {}
    foreach iterm [register_pins] {
        set value [arrival $iterm]
        lappend arrivals $value
        set net [$iterm getNet]
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {![$other isOutputSignal] && ([is_buffer $inst] || [is_gate $inst])} {
                dict lappend mixed [$net getName] [list $iterm $value]
                break
            }
        }
        foreach name [cells_above $net] { dict lappend below $name $value }
    }
    set sorted [lsort -real $arrivals]
    if {$pass == 1} {
        set target [mean $arrivals]
    } elseif {$pass == $move_passes + 1} {
        set target [expr {[lindex $sorted [expr {[llength $sorted] * 98 / 100}]] - $half}]
    }
    set spread [expr {[lindex $sorted end] - [lindex $sorted 0]}]
    puts [format "cts: balance pass %d, registers %.3f to %.3f ns at slow on placement parasitics, target %.3f ns" \
        $pass [lindex $sorted 0] [lindex $sorted end] $target]
    if {$spread <= $clock_balance_window} break

    # Branches off the target, the farthest first
    set reach [expr {$moving ? max(0.09, 0.15 - 0.03 * ($pass - 1)) : $half}]
    set early [dict create]
    set late [dict create]
    dict for {name values} $below {
        set value [mean $values]
        if {[tcl::mathfunc::max {*}$values] < $target + $half / 2 && $value < $target - $reach} { dict set early $name $value }
        if {[tcl::mathfunc::min {*}$values] > $target - $half / 2 && $value > $target + $reach} { dict set late $name $value }
    }
    set early [highest $early]
    set late [highest $late]
    if {!$moving} {
        set late [dict filter $late script {name value} {expr {[llength [dict get $below $name]] <= $small_branch}}]
    }
    set changes 0

    # Early branches
    dict for {name value} $early {
        set input [input_of [$block findInst $name]]
        lassign [$input getAvgXY] found x y
        insert_buffer -net [get_nets [[$input getNet] getName]] -load_pins [get_pins [$input getName]] \
            -buffer_cell $delay_buffer -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name clkbuf_balance_$balance_buffers -net_name clknet_balance_$balance_buffers
        puts [format "cts: %s at %+.3f ns delayed by a buffer" $name [expr {$value - $target}]]
        incr balance_buffers
        incr changes
    }
    dict for {net_name records} $mixed {
        set values [lmap record $records {lindex $record 1}]
        set value [mean $values]
        if {[tcl::mathfunc::max {*}$values] >= $target + $half / 2 || $value >= $target - $reach} continue
        set iterms [lmap record $records {lindex $record 0}]
        lassign [centroid $iterms] x y
        insert_buffer -net [get_nets $net_name] -load_pins [lmap iterm $iterms {get_pins [$iterm getName]}] \
            -buffer_cell $clock_leaf_buffer -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name clkbuf_balance_$balance_buffers -net_name clknet_balance_$balance_buffers
        puts [format "cts: %d registers on %s at %+.3f ns delayed by a buffer" [llength $iterms] $net_name [expr {$value - $target}]]
        incr balance_buffers
        incr changes
    }

    # Nets that a late branch can move to, one move into each in a pass
    set nets [dict create]
    foreach net [$block getNets] {
        set driver [net_driver $net]
        if {$driver eq "" || [llength [$net getBTerms]]} continue
        set inst [$driver getInst]
        if {![regexp {^sg13g2_buf_(8|16)$} [[$inst getMaster] getName]]} continue
        if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
        if {[load_count $net] >= $clock_cluster_size} continue
        lassign [$driver getAvgXY] found x y
        dict set nets [$net getName] [list $net [clock_domain $net] [arrival $driver] $x $y [$inst getName]]
    }
    set taken [dict create]

    # Late branches, then the gates of those that found no net
    set gates [dict create]
    foreach round {branches gates} {
        if {$round eq "gates"} { set late $gates }
        dict for {name value} $late {
            set input [input_of [$block findInst $name]]
            set present_net [$input getNet]
            set domain [clock_domain $present_net]
            lassign [$input getAvgXY] found px py
            set present [arrival [net_driver $present_net]]
            set wanted [expr {$present - ($value - $target)}]
            set best ""
            dict for {net_name record} $nets {
                lassign $record net net_domain net_arrival x y driver_name
                if {$net_domain ne $domain || $net eq $present_net || [dict exists $taken $net_name]} continue
                set distance [expr {abs($x - $px) + abs($y - $py)}]
                if {$distance > $balance_span || [crosses_macro $x $y $px $py]} continue
                if {$driver_name eq $name || [lsearch -exact [cells_above $net] $name] >= 0} continue
                set expected [expr {$net_arrival + $wire_delay * $distance / 1000.0}]
                if {$expected > $present - 0.02} continue
                if {$best eq "" || abs($expected - $wanted) < abs($best_expected - $wanted)} {
                    set best $net
                    set best_expected $expected
                }
            }
            if {$best eq "" || $best_expected < $wanted - $half} {
                puts [format "cts: %s at %+.3f ns finds no earlier net" $name [expr {$value - $target}]]
                set gate [lindex $domain 1]
                set excess [expr {$value - $target}]
                if {$round eq "branches" && $gate ne "free" && (![dict exists $gates $gate] || [dict get $gates $gate] < $target + $excess)} {
                    dict set gates $gate [expr {$target + $excess}]
                }
                continue
            }
            $input disconnect
            $input connect $best
            dict set taken [$best getName] 1
            puts [format "cts: %s at %+.3f ns moves from %s to %s, %+.3f ns expected" $name [expr {$value - $target}] \
                [$present_net getName] [$best getName] [expr {$best_expected - $present}]]
            incr balance_moves
            incr changes
        }
    }
    if {!$changes} break
    detailed_placement
}
estimate_parasitics -placement
set sorted [lsort -real [lmap iterm [register_pins] {arrival $iterm}]]
puts [format "cts: clk registers %.3f to %.3f ns at slow on placement parasitics, %d balance buffers, %d branches moved" \
    [lindex $sorted 0] [lindex $sorted end] $balance_buffers $balance_moves]

check_placement
save_stage cts
