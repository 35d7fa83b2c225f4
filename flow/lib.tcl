# ----------------------------------------------------------------------------
# lib.tcl  Shared procedures of the sld flow
# ----------------------------------------------------------------------------
source flow/settings.tcl

set flow_dir build/flow
set stage_start [clock seconds]

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
proc read_kit {} {
    global kit_cells kit_srams tech_lef cell_lef macro_masters corner_files thread_count

    set_thread_count $thread_count
    define_corners {*}[dict keys $corner_files]
    dict for {corner names} $corner_files {
        lassign $names cell_lib macro_suffix
        read_liberty -corner $corner $kit_cells/lib/$cell_lib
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
    global routing_layers dont_use_cells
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

    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    set_routing_layers -signal $routing_layers
    set_dont_use $dont_use_cells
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
# Clock branch latencies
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
# span um, on its side of the macros, that brings that mean nearest the
# register mean. Arrivals are the timer's at
# the time of the call, and a new wire is estimated at wire_delay ns per um.
# Nothing is changed here. The result lists each move as the input pin, the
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
        set below [nets_below [$input getInst]]
        set wanted [expr {[get_property [get_pins [$input getName]] arrival_max_rise] + $shift}]
        lassign [$input getAvgXY] found px py
        set best ""
        set best_error [expr {abs($shift)}]
        dict for {net record} $room {
            lassign $record loads arrival x y net_domain
            if {$net_domain ne $domain || $net eq [$input getNet] || $net in $below || $net in $moved_below || $loads >= $fanout} continue
            set distance [expr {abs($x - $px) + abs($y - $py)}]
            if {$distance > 1000 * $span || [route_crosses_macro $x $y $px $py]} continue
            set error [expr {abs($arrival + $wire_delay * $distance / 1000.0 - $wanted)}]
            if {$error < $best_error - 0.04} {
                set best $net
                set best_error $error
                set best_arrival [expr {$arrival + $wire_delay * $distance / 1000.0}]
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

# The pin or port that drives a net, seen through buffers and delay cells
proc spare_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [list port [$bterm getName]] }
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

# Every spare of the table present with its master, every input still on its
# tie cell, the flip-flops on a chain behind their group's gate, and
# dont_touch on the logic and the tie cells.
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
                        set pin [[$iterm getMTerm] getName]
                        set net [$iterm getNet]
                        switch -- $kind/$pin {
                            flop/RESET_B { set expected tie_high }
                            flop/SCE - gate/SCE { set expected {port scan_en} }
                            gate/CLK     { set expected {port clk} }
                            flop/CLK     { set expected [list pin ${prefix}_gate_0 GCLK] }
                            gate/GATE    { set expected [list pin ${prefix}_flop_0 Q] }
                            flop/SCD     { set expected chain }
                            default      { set expected tie_low }
                        }
                        if {$expected in {tie_low tie_high}} {
                            set tie [expr {$expected eq "tie_low" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
                            set driver ""
                            if {$net ne "NULL"} {
                                foreach other [$net getITerms] {
                                    if {[$other isOutputSignal]} { set driver [[$other getInst] getMaster] }
                                }
                            }
                            if {$driver eq "" || [$driver getName] ne $tie || [llength [$net getBTerms]]} {
                                lappend problems "$name/$pin is not on a $tie net"
                            }
                            continue
                        }
                        lassign [spare_source $net] source driver
                        switch -- [lindex $expected 0] {
                            port {
                                set ok [expr {$source eq "port" && $driver eq [lindex $expected 1]}]
                            }
                            pin {
                                set ok [expr {$source eq "pin" && [[$driver getInst] getName] eq [lindex $expected 1]
                                    && [[$driver getMTerm] getName] eq [lindex $expected 2]}]
                            }
                            chain {
                                set ok [expr {($source eq "port" && [string match scan_in* $driver])
                                    || ($source eq "pin" && [string match sg13g2_sdf* [[[$driver getInst] getMaster] getName]])}]
                            }
                        }
                        if {!$ok} {
                            switch -- [lindex $expected 0] {
                                port  { set wanted "port [lindex $expected 1]" }
                                pin   { set wanted [join [lrange $expected 1 2] /] }
                                chain { set wanted "a scan chain" }
                            }
                            lappend problems "$name/$pin is not on $wanted"
                        }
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
