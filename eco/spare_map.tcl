# ----------------------------------------------------------------------------
# spare_map.tcl  Change map of a metal-only change, and its use
# ----------------------------------------------------------------------------
# Needs flow/lib.tcl and eco/wires.tcl.

# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------
# A change's map is a Tcl file that sets two lists:
#   eco_spare_map   CELL FUNCTION {PIN NET ...} for each spare that is used
#   eco_moved_pins  INSTANCE PIN NET for each pin of a base cell that moves
# New nets are named eco_*, and every other net must be in the database.
# ECO_MAP names the file. "example" builds the map below from the open
# database, and an empty name stands for no change.
proc eco_map_load {} {
    global eco_spare_map eco_moved_pins
    set eco_spare_map {}
    set eco_moved_pins {}
    set source [expr {[info exists ::env(ECO_MAP)] ? $::env(ECO_MAP) : ""}]
    switch -- $source {
        ""      { return "no change" }
        example { eco_example_map }
        default {
            if {![file exists $source]} { error "change map $source is missing" }
            source $source
        }
    }
    return $source
}

# ----------------------------------------------------------------------------
# Example map
# ----------------------------------------------------------------------------
# The first group, in table order, whose inv_0 and buf_0 sit on tie nets
# below Via3 takes the base net nearest to its inverter that is driven by a
# logic cell, reaches at most four pins and has no wire above Metal3. The
# inverter reads that net and drives the buffer on a new net, so that the
# router has a new net, a base net and the tie nets to cut again.
proc eco_lower_only {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    foreach layer [dict keys [path_lengths [wire_paths $wire]]] {
        if {$layer ni {Metal1 Metal2 Metal3 Via1 Via2}} { return 0 }
    }
    return 1
}

proc eco_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_example_map {} {
    global spare_groups eco_spare_map eco_moved_pins
    set block [ord::get_db_block]
    set reach 50000

    foreach {region groups} $spare_groups {
        for {set group 0} {$group < $groups} {incr group} {
            set prefix spare_${region}_$group
            set inverter [$block findInst ${prefix}_inv_0]
            set buffer   [$block findInst ${prefix}_buf_0]
            if {$inverter eq "NULL" || $buffer eq "NULL"} continue
            set ties [list [[$inverter findITerm A] getNet] [[$buffer findITerm A] getNet]]
            if {"NULL" in $ties} continue
            if {![eco_lower_only [lindex $ties 0]] || ![eco_lower_only [lindex $ties 1]]} continue

            lassign [eco_centre $inverter] x y
            set best ""
            foreach net [$block getNets] {
                if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
                if {[string match spare_* [$net getName]] || [llength [$net getITerms]] > 4} continue
                set driver ""
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
                }
                if {$driver eq "" || [string match spare_* [$driver getName]]} continue
                if {![regexp {^sg13g2_(nand|nor|a2|o2|inv|xor|xnor|and|or|mux)} [[$driver getMaster] getName]]} continue
                lassign [eco_centre $driver] dx dy
                set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                if {$distance > $reach || ($best ne "" && $distance >= [lindex $best 0])} continue
                if {![eco_lower_only $net]} continue
                set best [list $distance [$net getName]]
            }
            if {$best eq ""} continue

            set base [lindex $best 1]
            set eco_spare_map [list \
                ${prefix}_inv_0 "example, inverted $base" [list A $base Y eco_example] \
                ${prefix}_buf_0 "example, load of the inverter" {A eco_example}]
            set eco_moved_pins {}
            return
        }
    }
    error "no spare group with a base net for the example map"
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
proc eco_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net ne "NULL"} { return $net }
    if {![string match eco_* $name]} { error "net $name is not in the base database" }
    return [odb::dbNet_create $block $name]
}

proc eco_move_pin {inst pin name} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    set changed {}
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend changed [$old getName]
        $iterm disconnect
    }
    $iterm connect [eco_net $name]
    lappend changed $name
    return $changed
}

# Connects the map on the open database and returns the nets whose pins changed
proc eco_apply_map {} {
    global eco_spare_map eco_moved_pins
    set block [ord::get_db_block]
    set changed_nets {}
    foreach {cell function pins} $eco_spare_map {
        set inst [$block findInst $cell]
        if {$inst eq "NULL"} { error "spare $cell is missing" }
        set touch [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        foreach {pin name} $pins {
            lappend changed_nets {*}[eco_move_pin $inst $pin $name]
        }
        $inst setDoNotTouch $touch
    }
    foreach {cell pin name} $eco_moved_pins {
        set inst [$block findInst $cell]
        if {$inst eq "NULL"} { error "cell $cell is missing" }
        lappend changed_nets {*}[eco_move_pin $inst $pin $name]
    }
    return [lsort -unique $changed_nets]
}
