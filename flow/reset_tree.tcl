# ----------------------------------------------------------------------------
# reset_tree.tcl  Buffer trees of the synchronized resets
# ----------------------------------------------------------------------------
source flow/lib.tcl

open_stage global_place
read_timing
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Reset nets
# ----------------------------------------------------------------------------
# Timing-driven placement leaves each synchronized reset behind a chain of 1x
# and 2x buffers. Every asynchronous reset pin is traced back through buffers
# to the cell that drives the reset, and those buffers are removed, so that
# the tree below is built on the bare net.
proc is_buffer {inst} { return [string match sg13g2_buf_* [[$inst getMaster] getName]] }

proc net_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}

proc trace_root {net} {
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} { return $net }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# Loads below a net through buffers, and the buffers passed
proc collect_loads {net} {
    set loads {}
    set buffers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst] && [[$inst findITerm X] getNet] ne "NULL"} {
            lassign [collect_loads [[$inst findITerm X] getNet]] below passed
            lappend loads {*}$below
            lappend buffers $inst {*}$passed
        } else {
            lappend loads $iterm
        }
    }
    return [list $loads $buffers]
}

# The synchronizer that a reset net comes from, as "core" or "ring", found
# within four cells back from the net's driver (the test_mode bypass gate,
# an inverter and placement buffers)
proc source_name {net {depth 4}} {
    set driver [net_driver $net]
    if {$driver eq "" || $depth == 0} { return "" }
    set inst [$driver getInst]
    if {[regexp {^u_(\w+)_reset\.sync_stage2_reg$} [$inst getName] -> name]} { return $name }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set name [source_name [$iterm getNet] [expr {$depth - 1}]]
        if {$name ne ""} { return $name }
    }
    return ""
}

# A register without a reset has RESET_B on a tie cell, which needs no tree.
set roots [dict create]
foreach inst [$block getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set root [trace_root [$pin getNet]]
    set driver [net_driver $root]
    if {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
    dict incr roots [$root getName]
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# The upper macro row splits the die into the north region and the channel
# with the corners beside the pointer row. Each region gets a tree of its own,
# so that only the trunk crosses the row, once for each region top.
set core_box [$block getCoreArea]
set macro_boxes {}
set band_low  ""
set band_high ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box yMin] <= [$core_box yMin]} continue
    if {$band_low eq "" || [$box yMin] < $band_low} { set band_low [$box yMin] }
    if {$band_high eq "" || [$box yMax] > $band_high} { set band_high [$box yMax] }
}

proc region_of {y} {
    if {$y >= ($::band_low + $::band_high) / 2} { return north }
    return south
}

# A point inside a macro or its halo moves to the nearest side outside it.
proc legal_point {x y} {
    set halo [expr {round(($::macro_halo + 2.0) * 1000)}]
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        set x0 [expr {$x0 - $halo}]
        set y0 [expr {$y0 - $halo}]
        set x1 [expr {$x1 + $halo}]
        set y1 [expr {$y1 + $halo}]
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        foreach move [lsort -integer -index 0 $moves] {
            lassign $move distance mx my
            if {$mx > [$::core_box xMin] && $mx < [$::core_box xMax] && $my > [$::core_box yMin] && $my < [$::core_box yMax]} {
                return [list $mx $my]
            }
        }
    }
    return [list $x $y]
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
# Items are {iterm x y}. The set is halved across its wider side, with the
# halves sized in whole clusters, until each part holds at most the fanout.
proc clusters {items fanout} {
    set count [llength $items]
    if {$count <= $fanout} { return [list $items] }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set groups [expr {($count + $fanout - 1) / $fanout}]
    set split [expr {round(double($count) * ($groups / 2) / $groups)}]
    return [concat [clusters [lrange $sorted 0 [expr {$split - 1}]] $fanout] \
                   [clusters [lrange $sorted $split end] $fanout]]
}

proc centroid {items} {
    set x [expr {round([tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / double([llength $items]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / double([llength $items]))}]
    return [list $x $y]
}

proc add_buffer {name master_name x y inputs} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block [string map {reset_tree reset_net} $name]]
    [$inst findITerm X] connect $net
    foreach item $inputs {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
    }
    lassign [legal_point $x $y] x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    lassign [[$inst findITerm A] getAvgXY] found ax ay
    return [list [$inst findITerm A] $ax $ay]
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
dict for {root_name pins} $roots {
    set root [$block findNet $root_name]
    lassign [collect_loads $root] loads buffers
    if {[llength $loads] <= $reset_fanout} continue
    set name [source_name $root]
    if {$name eq ""} { error "reset tree: no synchronizer drives $root_name" }

    # Bare net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $root
    }
    foreach inst $buffers {
        set net [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL" && ![llength [$net getITerms]]} { odb::dbNet_destroy $net }
    }

    # Levels by region, leaves first
    set tops {}
    set counts {}
    foreach region {north south} {
        set level {}
        foreach iterm $loads {
            lassign [$iterm getAvgXY] found x y
            if {[region_of $y] eq $region} { lappend level [list $iterm $x $y] }
        }
        if {![llength $level]} continue
        lappend counts "$region [llength $level] loads"
        set depth 0
        while {[llength $level] > $reset_fanout || $depth == 0} {
            set master [lindex $reset_buffers [expr {min($depth, [llength $reset_buffers] - 1)}]]
            set next {}
            set index 0
            foreach group [clusters $level $reset_fanout] {
                lassign [centroid $group] x y
                lappend next [add_buffer reset_tree_${name}_${region}_${depth}_$index $master $x $y $group]
                incr index
            }
            lappend counts "$region level $depth: [llength $next] [string map {sg13g2_ {}} $master]"
            set level $next
            incr depth
        }
        lappend tops {*}$level
    }

    # Trunk buffer beside the driver
    if {[llength $tops] > $reset_fanout} { error "reset tree $name: [llength $tops] region tops, over the fanout" }
    lassign [[net_driver $root] getAvgXY] found x y
    set trunk [add_buffer reset_tree_${name}_trunk $reset_trunk_buffer $x $y $tops]
    [lindex $trunk 0] connect $root

    # Every load must reach the reset driver again through the new buffers.
    foreach iterm $loads {
        if {[trace_root [$iterm getNet]] ne $root} { error "reset tree $name: [$iterm getName] is cut off" }
    }
    puts [format "reset tree %s: %d loads of %s, %d placement buffers removed, %s" $name [llength $loads] \
        $root_name [llength $buffers] [join $counts ", "]]
}

estimate_parasitics -placement
report_slack "reset tree:"
check_constraints

save_stage reset_tree
