# ----------------------------------------------------------------------------
# lib.tcl  Shared procedures of the sld flow
# ----------------------------------------------------------------------------
source flow/settings.tcl

set flow_dir build/flow
set stage_start [clock seconds]

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
# Cells are timed on sign-off's Liberty, the platform's copy of kit release
# 0.1.3. The kit's own 0.1.4 files add pin capacitance ranges, which the timer
# takes as late and early loads, and read setup about 0.22 ns worse.
set cell_liberty_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib

proc read_kit {} {
    global cell_liberty_dir kit_srams tech_lef cell_lef macro_masters corner_files thread_count

    set_thread_count $thread_count
    define_corners {*}[dict keys $corner_files]
    dict for {corner names} $corner_files {
        lassign $names cell_lib macro_suffix
        read_liberty -corner $corner $cell_liberty_dir/$cell_lib
        foreach master $macro_masters {
            read_liberty -corner $corner $kit_srams/lib/${master}_${macro_suffix}.lib
        }
    }

    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $macro_masters {
        read_lef $kit_srams/lef/$master.lef
    }
}

proc open_stage {name} {
    global flow_dir
    read_kit
    read_db $flow_dir/$name.odb
}

proc save_stage {name} {
    global flow_dir stage_start
    write_db $flow_dir/$name.odb
    puts [format "stage %s: saved in %d s" $name [expr {[clock seconds] - $stage_start}]]
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
proc read_timing {{tree_built 0}} {
    set ::clock_tree_built $tree_built

    # A query in the constraints that matches nothing stops the flow.
    set queries {get_ports get_pins get_cells get_nets get_clocks}
    foreach query $queries {
        rename $query ::sld_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::sld_QUERY {*}$args]
            if {![llength $found]} { error "QUERY $args matches nothing" }
            return $found
        }]
    }
    set ::sld_test_inputs_free 1
    set failed [catch {read_sdc constraints/sld_func.sdc} message]
    foreach query $queries {
        rename ::$query {}
        rename ::sld_$query ::$query
    }
    if {$failed} { error $message }
    set_layers_and_cells
}

proc set_layers_and_cells {} {
    global routing_layers dont_use_cells
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    set_routing_layers -signal $routing_layers
    set_dont_use $dont_use_cells
}

# Port delays refer to the register nearest the mean clock arrival when the
# constraints are read, so the SPEF comes first, as in sign-off. It is read
# again because a load set by the constraints reaches an annotated net only then.
proc read_routed_timing {stage} {
    global flow_dir
    foreach corner {slow fast} { read_spef -corner $corner $flow_dir/${stage}_$corner.spef }
    read_timing 1
    foreach corner {slow fast} { read_spef -corner $corner $flow_dir/${stage}_$corner.spef }
}

proc report_slack {label} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set hold  [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        set tns   [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
        puts [format "%s %-4s setup WNS %8.3f ns  TNS %10.3f ns  hold WNS %8.3f ns" \
            $label $corner [expr {min(0, $setup)}] $tns [expr {min(0, $hold)}]]
    }
}

# Unconstrained endpoints, unclocked registers and the like stop the flow. Scan
# pins that wait for stitching are the only endpoints allowed to be free.
proc check_constraints {} {
    set waiting 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pin {SCD SCE} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} { incr waiting }
        }
    }

    sta::redirect_string_begin
    check_setup -verbose
    set found [string trim [sta::redirect_string_end]]
    set sections [regexp -all -inline {Warning: [^\n]*} $found]
    set unconstrained 0
    regexp {There are (\d+) unconstrained endpoints} $found -> unconstrained
    if {[llength $sections] > ($unconstrained > 0) || $unconstrained != $waiting} {
        puts $found
        error "check_setup is not clean"
    }
    puts "constraints: check_setup clean, $waiting scan pins wait for stitching"
}

# Macros inside the core, on the grid, apart, in R0 or MX, and every supply pin on its net.
proc check_macros_and_supplies {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
        if {![$master isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro [$inst getName] is outside the core"
        }
        if {[$box xMin] % 5 || [$box yMin] % 5} { error "macro [$inst getName] is off the manufacturing grid" }
        if {[$inst getOrient] ni {R0 MX}} { error "macro [$inst getName] is in [$inst getOrient]" }
        if {![$inst isFixed]} { error "macro [$inst getName] is not fixed" }
        foreach other $boxes {
            lassign $other name x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                error "macros [$inst getName] and $name overlap"
            }
        }
        lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Region adjustments are left out. In this OpenROAD a region adjustment over
# the gaps of the upper macro row dropped the layer adjustments everywhere else
# and left two vertical tracks at each gap's entrance.
proc set_routing_adjustments {} {
    global layer_adjustments
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
proc find_macro {master_pattern name_pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [string match $master_pattern [$master getName]] \
                && [string match $name_pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one macro $master_pattern named $name_pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

# The port at the root of a clock net, found through clock gates and buffers.
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input ""
        foreach pin {CLK A} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL"} { set input $iterm; break }
        }
        if {$input eq ""} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Pin file: {edge {layer LAYER spans {{FROM TO {NAME ...}} ...}} ...}
proc read_pin_file {path} {
    set edges {}
    set channel [open $path]
    foreach line [split [read $channel] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set words [regexp -all -inline {\S+} $line]
        switch [lindex $words 0] {
            edge    { set edge [lindex $words 1]; dict set edges $edge layer [lindex $words 2]; dict set edges $edge spans {} }
            span    { dict with edges $edge { lappend spans [list [lindex $words 1] [lindex $words 2] {}] } }
            default {
                dict with edges $edge {
                    set last [lindex $spans end]
                    lset spans end 2 [concat [lindex $last 2] [list [lindex $words 0]]]
                }
            }
        }
    }
    close $channel
    return $edges
}

proc cell_area_um2 {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {![$master isFiller]} {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $macros]
}

# ----------------------------------------------------------------------------
# Diodes at the macro edges
# ----------------------------------------------------------------------------
# The router's antenna check reads an SRAM input from the macro's abstract,
# not from the wire and gates inside the macro, so a net into a macro can
# break the rule in the GDS while check_antennas passes. Every signal
# input of a macro, and every cell input that a macro output drives, gets a
# diode of its own beside it, before global route and again after each
# repair, on the sites nearest the pin and within diode_reach of it. Antenna
# repair and later legalization can move a load after its diode is placed,
# so the check allows diode_check_reach.
set diode_reach       25.0
set diode_check_reach 40.0

# Pins that need a diode: {ITERM X Y SIDE}, SIDE below, above or cell
proc macro_diode_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] ni {SIGNAL CLOCK}} continue
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                set side [expr {$y - [$box yMin] < [$box yMax] - $y ? "below" : "above"}]
                lappend pins [list $iterm $x $y $side]
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    set master [[$load getInst] getMaster]
                    if {![$load isInputSignal] || [$master isBlock] || [$master getType] eq "CORE_ANTENNACELL"} continue
                    lassign [$load getAvgXY] found x y
                    lappend pins [list $load $x $y cell]
                }
            }
        }
    }
    return $pins
}

# A diode on the pin's net whose centre lies within reach (um) of the pin
proc has_diode {iterm x y reach} {
    foreach other [[$iterm getNet] getITerms] {
        set inst [$other getInst]
        if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} continue
        set box [$inst getBBox]
        set dx [expr {([$box xMin] + [$box xMax]) / 2}]
        set dy [expr {([$box yMin] + [$box yMax]) / 2}]
        if {abs($dx - $x) + abs($dy - $y) <= 1000 * $reach} { return 1 }
    }
    return 0
}

# A cell that drives a clock net, or with inputs set, any cell on one
proc on_clock_tree {inst {inputs 0}} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        if {[$iterm isOutputSignal] || ($inputs && [$iterm isInputSignal])} { return 1 }
    }
    return 0
}

# Stretches of each row that no fixed cell and no clock buffer or gate
# takes, in DBU: {Y {ORIENT SITE {{X0 X1} ...}}}. With registers set, the
# registers' sites are taken too.
proc free_row_spans {registers} {
    set block [ord::get_db_block]
    set taken [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        if {[$inst getPlacementStatus] eq "PLACED" && ![on_clock_tree $inst $registers]} continue
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        set spans [list [list [$box xMin] [$box xMax]]]
        if {[dict exists $rows $y]} { set spans [concat [lindex [dict get $rows $y] 2] $spans] }
        dict set rows $y [list [$row getOrient] [[$row getSite] getWidth] $spans]
    }
    dict for {y record} $rows {
        lassign $record orient site spans
        set cells [lsort -integer -index 0 [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]]
        set free {}
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span x0 x1
            foreach cell $cells {
                lassign $cell c0 c1
                if {$c1 <= $x0 || $c0 >= $x1} continue
                if {$c0 > $x0} { lappend free [list $x0 $c0] }
                set x0 [expr {max($x0, $c1)}]
            }
            if {$x1 > $x0} { lappend free [list $x0 $x1] }
        }
        dict set rows $y [list $orient $site $free]
    }
    return $rows
}

# Nearest place for a diode to the pin at px py in rows from free_row_spans:
# {COST Y X ORIENT}, or "" when none lies within reach. A macro input's
# diode stays outside the macro's halo on the pin's side.
proc nearest_diode_site {rows px py side box width height halo reach} {
    set best ""
    dict for {y record} $rows {
        lassign $record orient site free
        if {($side eq "below" && $y + $height > [$box yMin] - $halo)
                || ($side eq "above" && $y < [$box yMax] + $halo)} continue
        set dy [expr {abs($y + $height / 2 - $py)}]
        if {$dy > $reach || ($best ne "" && $dy >= [lindex $best 0])} continue
        foreach span $free {
            lassign $span x0 x1
            if {$x1 - $x0 < $width} continue
            set x [expr {min(max($px - $width / 2, $x0), $x1 - $width)}]
            set x [expr {$x0 + (($x - $x0) / $site) * $site}]
            set cost [expr {$dy + abs($x + $width / 2 - $px)}]
            if {$cost <= $reach && ($best eq "" || $cost < [lindex $best 0])} {
                set best [list $cost $y $x $orient]
            }
        }
    }
    return $best
}

# Rows with the stretch from x to x + width of row y taken out
proc take_diode_site {rows y x width} {
    lassign [dict get $rows $y] orient site free
    set left {}
    foreach span $free {
        lassign $span x0 x1
        if {$x1 <= $x || $x0 >= $x + $width} {
            lappend left $span
            continue
        }
        if {$x0 < $x} { lappend left [list $x0 $x] }
        if {$x1 > $x + $width} { lappend left [list [expr {$x + $width}] $x1] }
    }
    dict set rows $y [list $orient $site $left]
    return $rows
}

# Diodes for the pins without one, each on the sites nearest its pin: in a
# row outside the macro's halo for a macro input, in any row for a load.
# They are fixed there and take their sites from movable cells other than
# the clock buffers and gates, from registers only where no other site lies
# within reach, and detailed_placement then moves those cells aside.
# Returns the new diodes.
proc place_macro_diodes {} {
    global antenna_diode macro_halo diode_reach
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $antenna_diode]
    set width [$master getWidth]
    set height [$master getHeight]
    set halo [expr {round($macro_halo * 1000)}]
    set reach [expr {round($diode_reach * 1000)}]
    set logic_rows [free_row_spans 1]
    set all_rows [free_row_spans 0]
    set placed {}
    set index 0
    foreach pin [macro_diode_pins] {
        lassign $pin iterm px py side
        if {[has_diode $iterm $px $py $diode_reach]} continue
        set box [[$iterm getInst] getBBox]
        set best [nearest_diode_site $logic_rows $px $py $side $box $width $height $halo $reach]
        if {$best eq ""} {
            set best [nearest_diode_site $all_rows $px $py $side $box $width $height $halo $reach]
        }
        if {$best eq ""} {
            error "place_macro_diodes: no site within $diode_reach um of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        lassign $best cost y x orient

        while {[$block findInst macro_diode_$index] ne "NULL"} { incr index }
        set inst [odb::dbInst_create $block $master macro_diode_$index]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        [$inst findITerm A] connect [$iterm getNet]
        lappend placed $inst
        set logic_rows [take_diode_site $logic_rows $y $x $width]
        set all_rows [take_diode_site $all_rows $y $x $width]
    }
    puts "diodes: [llength $placed] placed at macro inputs and at loads of macro outputs"
    return $placed
}

# detailed_placement with the clock buffers and gates held where they are,
# so that cells moved aside by new diodes do not take their sites
proc place_around_clock_cells {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [on_clock_tree $inst]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
}

# Diodes for the loads of macro outputs that detailed_placement moved out of
# reach of theirs, each round followed by detailed_placement. Cells locked
# by a repair round keep their sites. Returns the new diodes.
proc place_late_diodes {} {
    set placed {}
    for {set round 0} {$round < 3} {incr round} {
        set late [place_macro_diodes]
        if {![llength $late]} break
        lappend placed {*}$late
        place_around_clock_cells
    }
    return $placed
}

# Movable cells under the given diodes
proc cells_under {diodes} {
    set boxes {}
    foreach diode $diodes {
        set box [$diode getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set names {}
    if {![llength $boxes]} { return $names }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set box [$inst getBBox]
        foreach diode_box $boxes {
            lassign $diode_box x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                lappend names [$inst getName]
                break
            }
        }
    }
    return $names
}

# Stops the flow where a macro pin or a load of a macro output has no diode
proc check_macro_diodes {} {
    global diode_check_reach
    set missing {}
    set pins [macro_diode_pins]
    foreach pin $pins {
        lassign $pin iterm x y side
        if {![has_diode $iterm $x $y $diode_check_reach]} {
            lappend missing [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    if {[llength $missing]} {
        set more [expr {[llength $missing] > 5 ? ", and [expr {[llength $missing] - 5}] more" : ""}]
        error "check_macro_diodes: no diode within $diode_check_reach um of [join [lrange $missing 0 4] {, }]$more"
    }
    puts "diodes: each of [llength $pins] macro inputs and loads of macro outputs has a diode beside it"
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Groups by region and the cells of one group (specification, section 12.6)
set spare_groups {
    edge_unit     6
    code_unit     2
    column_array  8
    back_end      5
    channel       4
}
set spare_cells {
    nand2  sg13g2_nand2_1    4
    nor2   sg13g2_nor2_1     4
    aoi21  sg13g2_a21oi_1    2
    oai21  sg13g2_o21ai_1    2
    inv    sg13g2_inv_1      3
    inv4   sg13g2_inv_4      1
    buf    sg13g2_buf_1      2
    buf4   sg13g2_buf_4      1
    mux2   sg13g2_mux2_1     1
    flop   sg13g2_sdfrbpq_1  2
    gate   sg13g2_slgcp_1    1
}
set spare_tie_loads 8

# The pin or input port that drives a net, seen through buffers and delay cells
proc spare_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return [list none ""] }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]} {
            return [list pin $driver]
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list none ""]
}

# Connection of an unused spare's input: tie_low, tie_high, {port NAME},
# {pin INSTANCE PIN} or chain
proc spare_pin_rule {prefix kind pin} {
    switch -- $kind/$pin {
        flop/RESET_B                    { return tie_high }
        flop/SCE - gate/SCE             { return {port scan_en} }
        gate/GATE                       { return [list pin ${prefix}_flop_0 Q] }
        gate/CLK                        { return {port clk} }
        flop/CLK                        { return [list pin ${prefix}_gate_0 GCLK] }
        flop/SCD                        { return chain }
        default                         { return tie_low }
    }
}

# A spare input held to its rule: a problem, or "" when it follows it
proc spare_pin_problem {name iterm rule} {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]

    if {$rule in {tie_low tie_high}} {
        set tie [expr {$rule eq "tie_low" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
        set driver ""
        if {$net ne "NULL"} {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { set driver [[$other getInst] getMaster] }
            }
        }
        if {$driver eq "" || [$driver getName] ne $tie || [llength [$net getBTerms]]} {
            return "$name/$pin is not on a $tie net"
        }
        return ""
    }

    lassign [spare_source $net] source driver
    switch -- [lindex $rule 0] {
        port {
            set ok [expr {$source eq "port" && $driver eq [lindex $rule 1]}]
            set wanted "port [lindex $rule 1]"
        }
        pin {
            set ok [expr {$source eq "pin" && [[$driver getInst] getName] eq [lindex $rule 1]
                && [[$driver getMTerm] getName] eq [lindex $rule 2]}]
            set wanted [join [lrange $rule 1 2] /]
        }
        chain {
            set ok [expr {($source eq "port" && [string match scan_in* $driver])
                || ($source eq "pin" && [string match sg13g2_sdf* [[[$driver getInst] getMaster] getName]])}]
            set wanted "a scan chain"
        }
    }
    return [expr {$ok ? "" : "$name/$pin is not on $wanted"}]
}

# Every spare of the table present with its master, every input still on its
# tie cell, the flip-flops on a chain behind their group's gate, the gate on
# clk and scan_en, and dont_touch on the logic and the tie cells.
proc check_spares {} {
    global spare_groups spare_cells
    set block [ord::get_db_block]
    set problems {}
    set found 0

    foreach {region groups} $spare_groups {
        for {set group 0} {$group < $groups} {incr group} {
            set prefix spare_${region}_$group
            foreach {kind master count} $spare_cells {
                for {set i 0} {$i < $count} {incr i} {
                    set name ${prefix}_${kind}_$i
                    set inst [$block findInst $name]
                    if {$inst eq "NULL"} {
                        lappend problems "$name is missing"
                        continue
                    }
                    incr found
                    if {[[$inst getMaster] getName] ne $master} {
                        lappend problems "$name is [[$inst getMaster] getName], not $master"
                        continue
                    }
                    set free [expr {$kind in {flop gate}}]
                    if {[$inst isDoNotTouch] == $free} {
                        lappend problems "$name has dont_touch [$inst isDoNotTouch]"
                    }

                    foreach iterm [$inst getITerms] {
                        if {![$iterm isInputSignal]} continue
                        set rule [spare_pin_rule $prefix $kind [[$iterm getMTerm] getName]]
                        set problem [spare_pin_problem $name $iterm $rule]
                        if {$problem ne ""} { lappend problems $problem }
                    }
                }
            }
        }
    }

    set named 0
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] && ![string match sg13g2_tie* [[$inst getMaster] getName]]} { incr named }
    }
    if {$named != $found} { lappend problems "$named spare cells in the database, $found in the table" }

    if {[llength $problems]} {
        set more [expr {[llength $problems] > 5 ? ", and [expr {[llength $problems] - 5}] more" : ""}]
        error "check_spares: [join [lrange $problems 0 4] {; }]$more"
    }
    puts "spares: $found spare cells present, inputs tied, flip-flops on their chains and gates"
}
