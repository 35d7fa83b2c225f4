# ----------------------------------------------------------------------------
# check_spares.tcl  Spare cell check of a changed database
# ----------------------------------------------------------------------------
# Needs flow/lib.tcl (group tables and pin rules) and a loaded change map.

# Every spare of the flow's tables present with its cell and dont_touch. A
# cell of the map has each named pin on its net and every other input still
# on its tie cell. Every other spare keeps the flow's rules, except that the
# gates of release 2.0's database take GATE from scan_en. All unused gates
# must follow one of the two.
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

    # Gate enable of the database, from its first unused gate
    set gate_enable ""
    foreach {region groups} $spare_groups {
        for {set group 0} {$group < $groups && $gate_enable eq ""} {incr group} {
            set prefix spare_${region}_$group
            set gate [$block findInst ${prefix}_gate_0]
            if {$gate eq "NULL" || [dict exists $table ${prefix}_gate_0]} continue
            set iterm [$gate findITerm GATE]
            if {[spare_pin_problem ${prefix}_gate_0 $iterm {port scan_en}] eq ""} {
                set gate_enable scan_en
            } else {
                set gate_enable flop
            }
        }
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

                    # Used cell: named pins on their nets, the other inputs tied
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
                            } elseif {[$iterm isInputSignal]} {
                                set problem [spare_pin_problem $name $iterm tie_low]
                                if {$problem ne ""} { lappend problems "$problem, and unused" }
                            }
                        }
                        continue
                    }

                    # Unused cell
                    foreach iterm [$inst getITerms] {
                        if {![$iterm isInputSignal]} continue
                        set pin [[$iterm getMTerm] getName]
                        set rule [spare_pin_rule $prefix $kind $pin]
                        if {"$kind/$pin" eq "gate/GATE" && $gate_enable eq "scan_en"} {
                            set rule {port scan_en}
                        }
                        set problem [spare_pin_problem $name $iterm $rule]
                        if {$problem ne ""} { lappend problems $problem }
                    }
                }
            }
        }
    }

    # Every cell of the map is a spare of the flow's tables
    foreach name [dict keys $table] {
        if {![regexp {^spare_[a-z_]+_[0-9]+_[a-z0-9]+_[0-9]+$} $name] || [$block findInst $name] eq "NULL"} {
            lappend problems "$name of the change map is not a spare cell"
        }
    }
    if {$used != [dict size $table]} {
        lappend problems "$used used spares found, [dict size $table] in the change map"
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
    set enable [expr {$gate_enable eq "flop" ? "their first flip-flop" : "scan_en (2.0)"}]
    puts "eco spares: $found spare cells present, $used connected as the change map, the others tied and on their chains, gates enabled by $enable"
}
