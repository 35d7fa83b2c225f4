# ----------------------------------------------------------------------------
# spares.tcl  Spare cell groups for metal-only changes
# ----------------------------------------------------------------------------
source flow/lib.tcl

open_stage reset_tree
set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# Registers keep their RTL names, so each region is found from the placed
# registers of its units. The channel holds the registers of the memory, the
# test port and the top level that lie between the two macro rows.
set core [$block getCoreArea]
set channel_low  ""
set channel_high ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] <= [$core yMin]} {
        if {$channel_low eq "" || [$box yMax] > $channel_low} { set channel_low [$box yMax] }
    } elseif {$channel_high eq "" || [$box yMin] < $channel_high} {
        set channel_high [$box yMin]
    }
}

proc region_of {name y} {
    if {[string match u_edge_unit.* $name]} { return edge_unit }
    if {[string match u_code_unit.* $name]} { return code_unit }
    if {[regexp {^u_back_end\.(gen_column|costs)} $name]} { return column_array }
    if {[string match u_back_end.* $name]} { return back_end }
    if {$y > $::channel_low && $y < $::channel_high \
            && ([regexp {^u_(memory|test_port)\.} $name] || [string first . $name] < 0)} {
        return channel
    }
    return ""
}

set anchors [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set region [region_of [$inst getName] $y]
    if {$region ne ""} { dict lappend anchors $region [list $x $y] }
}

# ----------------------------------------------------------------------------
# Group sites
# ----------------------------------------------------------------------------
# A region is cut into bands of equal register count from north to south,
# as many as its shape asks for, and each band into slices of equal count
# from west to east. A group stands at the median register of its slice.
proc spread {points axis} {
    set values [lsort -integer [lmap point $points {lindex $point $axis}]]
    set count [llength $values]
    return [expr {max(1, [lindex $values [expr {$count * 9 / 10}]] - [lindex $values [expr {$count / 10}]])}]
}

proc median {points axis} {
    set values [lsort -integer [lmap point $points {lindex $point $axis}]]
    return [lindex $values [expr {[llength $values] / 2}]]
}

proc group_sites {points groups} {
    set bands [expr {round(sqrt(double($groups) * [spread $points 1] / [spread $points 0]))}]
    set bands [expr {max(1, min($groups, $bands))}]
    set points [lsort -integer -decreasing -index 1 $points]
    set total [llength $points]
    set sites {}
    for {set band 0} {$band < $bands} {incr band} {
        set members [lrange $points [expr {$band * $total / $bands}] [expr {($band + 1) * $total / $bands - 1}]]
        set slices [expr {$groups / $bands + ($band < $groups % $bands)}]
        set members [lsort -integer -index 0 $members]
        set size [llength $members]
        for {set slice 0} {$slice < $slices} {incr slice} {
            set part [lrange $members [expr {$slice * $size / $slices}] [expr {($slice + 1) * $size / $slices - 1}]]
            lappend sites [list [median $part 0] [median $part 1]]
        }
    }
    return $sites
}

# ----------------------------------------------------------------------------
# Least crowded place near each site
# ----------------------------------------------------------------------------
# Groups placed at the median register pushed aside the add-compare-select
# logic of the column array, where the first build with spares read 0.24 ns
# more of setup violation at global route, and its repair then overflowed the
# route. Each group therefore moves to the 20 um bin of least placed cell
# area within 100 um of its site, away from the macros and their halos.
set bin_size    20000
set site_radius 5
set core        [$block getCoreArea]
set cell_area   [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        set halo [expr {round($macro_halo * 1000)}]
        for {set i [expr {([$box xMin] - $halo - [$core xMin]) / $bin_size}]} {$i <= ([$box xMax] + $halo - [$core xMin]) / $bin_size} {incr i} {
            for {set j [expr {([$box yMin] - $halo - [$core yMin]) / $bin_size}]} {$j <= ([$box yMax] + $halo - [$core yMin]) / $bin_size} {incr j} {
                dict set cell_area [list $i $j] [expr {2 * $bin_size * $bin_size}]
            }
        }
        continue
    }
    set key [list [expr {([$box xMin] - [$core xMin]) / $bin_size}] [expr {([$box yMin] - [$core yMin]) / $bin_size}]]
    dict incr cell_area $key [expr {[$master getWidth] * [$master getHeight]}]
}

proc quiet_site {x y} {
    global bin_size site_radius core cell_area
    set centre_i [expr {($x - [$core xMin]) / $bin_size}]
    set centre_j [expr {($y - [$core yMin]) / $bin_size}]
    set last_i [expr {([$core xMax] - [$core xMin]) / $bin_size - 1}]
    set last_j [expr {([$core yMax] - [$core yMin]) / $bin_size - 1}]
    set best ""
    for {set i [expr {max(0, $centre_i - $site_radius)}]} {$i <= min($last_i, $centre_i + $site_radius)} {incr i} {
        for {set j [expr {max(0, $centre_j - $site_radius)}]} {$j <= min($last_j, $centre_j + $site_radius)} {incr j} {
            set area [expr {[dict exists $cell_area [list $i $j]] ? [dict get $cell_area [list $i $j]] : 0}]
            set distance [expr {abs($i - $centre_i) + abs($j - $centre_j)}]
            if {$best eq "" || $area < [lindex $best 0] || ($area == [lindex $best 0] && $distance < [lindex $best 1])} {
                set best [list $area $distance $i $j]
            }
        }
    }
    lassign $best area distance i j
    dict incr cell_area [list $i $j] [expr {$bin_size * $bin_size / 2}]
    return [list [expr {[$core xMin] + $i * $bin_size + $bin_size / 2}] [expr {[$core yMin] + $j * $bin_size + $bin_size / 2}]]
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
proc spare_q_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    return $net
}

set clock_net  [[$block findBTerm clk] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
set row_height [[$db findMaster sg13g2_inv_1] getHeight]
set row_width  40000
set tie_count  0
set held       {}

foreach {region groups} $spare_groups {
    if {![dict exists $anchors $region]} { error "spares: no registers found for region $region" }
    set sites [group_sites [dict get $anchors $region] $groups]

    for {set group 0} {$group < $groups} {incr group} {
        set prefix spare_${region}_$group
        lassign [quiet_site {*}[lindex $sites $group]] site_x site_y
        set clock [odb::dbNet_create $block ${prefix}_clock]

        # Cells, with the inputs that go to a tie cell
        set members {}
        set low {}
        set high {}
        foreach {kind master count} $spare_cells {
            for {set i 0} {$i < $count} {incr i} {
                set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${kind}_$i]
                lappend members $inst
                # GATE takes the Q of the group's first flip-flop, whose D is tied
                # low, so the gate passes at most one edge after power-up. A
                # constant GATE makes the timer take the gate's output as
                # constant 0 even with SCE at 1, and GATE on scan_en leaves the
                # flip-flops unclocked in func, where their chain pins then go
                # unconstrained in the hand-off views.
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set pin [[$iterm getMTerm] getName]
                    switch -- $kind/$pin {
                        flop/RESET_B        { lappend high $iterm }
                        flop/CLK            { $iterm connect $clock }
                        flop/SCD - flop/SCE {}
                        gate/CLK            { $iterm connect $clock_net }
                        gate/GATE           { $iterm connect [spare_q_net $block ${prefix}_q0] }
                        gate/SCE            { $iterm connect $enable_net }
                        default             { lappend low $iterm }
                    }
                }
                # Gated clock, and a Q net for the chain stitcher
                switch -- $kind {
                    gate { [$inst findITerm GCLK] connect $clock }
                    flop { [$inst findITerm Q] connect [spare_q_net $block ${prefix}_q$i] }
                }
            }
        }

        # Tie cells of at most spare_tie_loads loads each, for the kit's fanout limit
        foreach {polarity master output pins} [list low sg13g2_tielo L_LO $low high sg13g2_tiehi L_HI $high] {
            for {set first 0; set i 0} {$first < [llength $pins]} {incr first $spare_tie_loads; incr i} {
                set tie [odb::dbInst_create $block [$db findMaster $master] ${prefix}_tie_${polarity}_$i]
                set net [odb::dbNet_create $block ${prefix}_$polarity$i]
                [$tie findITerm $output] connect $net
                foreach iterm [lrange $pins $first [expr {$first + $spare_tie_loads - 1}]] { $iterm connect $net }
                lappend members $tie
                incr tie_count
            }
        }

        # Rows of about 40 um around the site, which the detailed placer legalizes
        set widths [lmap inst $members {[$inst getMaster] getWidth}]
        set rows [expr {int(ceil(double([tcl::mathop::+ {*}$widths]) / $row_width))}]
        set x [expr {$site_x - $row_width / 2}]
        set y [expr {$site_y - $rows * $row_height / 2}]
        foreach inst $members width $widths {
            if {$x + $width > $site_x + $row_width / 2} {
                set x [expr {$site_x - $row_width / 2}]
                incr y $row_height
            }
            $inst setOrient R0
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr x $width
            if {![regexp {_(flop|gate)_[0-9]+$} [$inst getName]]} { lappend held $inst }
        }
    }
}

# ----------------------------------------------------------------------------
# Supplies and dont_touch
# ----------------------------------------------------------------------------
# global_connect skips a dont_touch cell, so the supplies come first. The
# flip-flops and the gates stay free for the tree builder (ODB-0370).
global_connect
foreach inst $held { $inst setDoNotTouch 1 }

set per_group [tcl::mathop::+ {*}[lmap {kind master count} $spare_cells {set count}]]
set group_count [tcl::mathop::+ {*}[dict values $spare_groups]]
puts [format "spares: %d groups of %d cells in %s, %d spare cells and %d tie cells" \
    $group_count $per_group [join [lmap {region groups} $spare_groups {format "%s %d" $region $groups}] ", "] \
    [expr {$group_count * $per_group}] $tie_count]
save_stage spares
