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
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_span \
    -distance_between_buffers $clock_buffer_span
repair_clock_nets

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------
# A leaf net of the register tree qualifies when it is reached from the clock
# port through buffers alone and has room for two more loads. Nets of the
# tree builder's delay chains would clock a macro early.
proc ungated_leaf_nets {root} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {![string match clknet_leaf_* [$net getName]]} continue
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

detailed_placement
check_placement
save_stage cts
