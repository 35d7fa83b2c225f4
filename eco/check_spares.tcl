# ----------------------------------------------------------------------------
# check_spares.tcl  Spare cell check of the release 1.3 database
# ----------------------------------------------------------------------------
# Needs flow/lib.tcl (group tables, spare_source) and eco/spare_map.tcl.

# The tie cell of a polarity on a net, or its absence
proc eco_on_tie {net tie} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [expr {[[[$iterm getInst] getMaster] getName] eq $tie}]
        }
    }
    return 0
}

# Every spare of the flow's tables present with its cell and dont_touch. A
# cell of the ECO's table has each named pin on its net and every other input
# still on its tie cell. Every other spare keeps the rules of the base: inputs
# on their tie cells, flip-flops on their chain behind their group's gate.
proc check_eco_spares {} {
    global spare_groups spare_cells eco_spare_map eco_moved_pins
    set block [ord::get_db_block]
    set problems {}
    set found 0
    set used 0

    set table [dict create]
    foreach {name function pins} $eco_spare_map {
        dict set table $name $pins
    }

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

                    # Used cell: named pins on their nets, the rest tied
                    if {[dict exists $table $name]} {
                        incr used
                        set pins [dict get $table $name]
                        foreach iterm [$inst getITerms] {
                            set pin [[$iterm getMTerm] getName]
                            set net [$iterm getNet]
                            if {[dict exists $pins $pin]} {
                                set wanted [dict get $pins $pin]
                                if {$net eq "NULL" || [$net getName] ne $wanted} {
                                    set actual [expr {$net eq "NULL" ? "no net" : [$net getName]}]
                                    lappend problems "$name/$pin is on $actual, not $wanted"
                                }
                            } elseif {[$iterm isInputSignal] && ![eco_on_tie $net sg13g2_tielo]} {
                                lappend problems "$name/$pin is unused and not on a sg13g2_tielo net"
                            }
                        }
                        continue
                    }

                    # Unused cell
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
                            if {![eco_on_tie $net $tie]} {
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
                            lappend problems "$name/$pin is not on [lrange $expected 0 end]"
                        }
                    }
                }
            }
        }
    }

    # Every cell of the table is a spare of the flow's tables
    foreach name [dict keys $table] {
        if {![regexp {^spare_[a-z_]+_[0-9]+_[a-z0-9]+_[0-9]+$} $name] || [$block findInst $name] eq "NULL"} {
            lappend problems "$name of the ECO's table is not a spare cell"
        }
    }
    if {$used != [dict size $table]} {
        lappend problems "$used used spares found, [dict size $table] in the ECO's table"
    }

    # Moved pins of the base's cells
    foreach {inst_name pin wanted} $eco_moved_pins {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            lappend problems "$inst_name is missing"
            continue
        }
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            lappend problems "$inst_name/$pin is not on $wanted"
        }
    }

    set named 0
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] && ![string match sg13g2_tie* [[$inst getMaster] getName]]} { incr named }
    }
    if {$named != $found} { lappend problems "$named spare cells in the database, $found in the flow's tables" }

    if {[llength $problems]} {
        set more [expr {[llength $problems] > 5 ? ", and [expr {[llength $problems] - 5}] more" : ""}]
        error "check_eco_spares: [join [lrange $problems 0 4] {; }]$more"
    }
    puts "eco spares: $found spare cells present, $used connected as the ECO's table, the others tied and on their chains and gates"
}
