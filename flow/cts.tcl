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
# through a gap. One such net gave a register clock pin 267 ps of slew. Clock
# pins of registers, gates and macros that every monotone route from their
# driver would cross a macro to reach move to the nearest leaf net of the same
# clock on their side of the macro. Only where no such leaf has room do they
# get a new buffer at their own centroid, which adds a stage and made one
# register the latest of the tree by 60 ps. Buffer inputs stay, because a
# stage added in front of a whole branch unbalances the tree.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}

# The upper macro row as one band: a tree net from one side of it to the
# other runs through a gap at best, and one such net sent the clock gate of
# the back end's control across the row and back, 0.33 ns for its wire.
set core_box [$block getCoreArea]
set band_low  ""
set band_high ""
foreach box $macro_boxes {
    if {[$box yMin] <= [$core_box yMin]} continue
    if {$band_low eq "" || [$box yMin] < $band_low} { set band_low [$box yMin] }
    if {$band_high eq "" || [$box yMax] > $band_high} { set band_high [$box yMax] }
}

proc crosses_band {y0 y1} {
    if {$::band_low eq ""} { return 0 }
    return [expr {min($y0, $y1) < $::band_low && max($y0, $y1) > $::band_high}]
}

proc crosses_macro {x0 y0 x1 y1} {
    if {[crosses_band $y0 $y1]} { return 1 }
    foreach box $::macro_boxes {
        set spans_x [expr {[$box xMin] <= min($x0, $x1) && [$box xMax] >= max($x0, $x1)}]
        set between_y [expr {[$box yMin] > min($y0, $y1) && [$box yMax] < max($y0, $y1)}]
        set spans_y [expr {[$box yMin] <= min($y0, $y1) && [$box yMax] >= max($y0, $y1)}]
        set between_x [expr {[$box xMin] > min($x0, $x1) && [$box xMax] < max($x0, $x1)}]
        if {($spans_x && $between_y) || ($spans_y && $between_x)} { return 1 }
    }
    return 0
}

proc net_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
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
set leaf_nets [dict create]
foreach net [$block getNets] {
    set clock [leaf_clock [$net getName]]
    if {$clock ne ""} { dict lappend leaf_nets $clock $net }
}

proc load_count {net} {
    return [expr {[llength [$net getITerms]] - 1}]
}

set crossing_buffer sg13g2_buf_8
set split_nets 0
set moved_loads 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
    set driver [net_driver $net]
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] found x0 y0
    set far {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver} continue
        lassign [$iterm getAvgXY] found x1 y1
        if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} continue
        if {[crosses_macro $x0 $y0 $x1 $y1]} { lappend far $iterm }
    }
    if {![llength $far]} continue

    # Nearest leaf of the same clock with room, on the load's side
    set clock [net_clock $net]
    set left {}
    foreach iterm $far {
        lassign [$iterm getAvgXY] found x1 y1
        set best ""
        set best_distance 0
        if {$clock ne ""} {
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
        } else {
            lappend left $iterm
        }
    }
    if {![llength $left]} continue

    set x [expr {round([tcl::mathop::+ {*}[lmap iterm $left {lindex [$iterm getAvgXY] 1}]] / double([llength $left]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap iterm $left {lindex [$iterm getAvgXY] 2}]] / double([llength $left]))}]
    set pins [lmap iterm $left {get_pins [$iterm getName]}]
    insert_buffer -net [get_nets [$net getName]] -load_pins $pins -buffer_cell $crossing_buffer \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name clkbuf_cross_$split_nets -net_name clknet_cross_$split_nets
    puts [format "cts: %d loads of %s moved behind a buffer at (%.0f, %.0f)" [llength $left] [$net getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    incr split_nets
}
puts "cts: $moved_loads clock pins across a macro moved to another leaf, $split_nets given a buffer"

detailed_placement

check_placement
save_stage cts
