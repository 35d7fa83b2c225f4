# ----------------------------------------------------------------------------
# macro_antennas.tcl  Cell or macro under each antenna marker
# ----------------------------------------------------------------------------
# A marker in a cell is named by the cell's nearest input. For a marker
# inside a macro the macro's outline and input pins are written out, so that
# the net can be traced in the GDS.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set channel [open $::env(MARKERS)]
set markers [split [string trim [read $channel]] "\n"]
close $channel
set pin_file [open $::env(MACRO_PINS) w]
set written {}

proc um {value} {
    global units
    return [format %.3f [expr {double($value) / $units}]]
}

foreach line $markers {
    if {$line eq ""} continue
    lassign $line index category ratio cell x0 y0 x1 y1
    set x [expr {round(($x0 + $x1) / 2 * $units)}]
    set y [expr {round(($y0 + $y1) / 2 * $units)}]

    set found ""
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
        set found $inst
        if {[[$inst getMaster] isBlock]} break
    }
    if {$found eq ""} {
        puts "$index none"
        continue
    }

    # Macro outline and input pins
    if {[[$found getMaster] isBlock]} {
        set name [$found getName]
        puts "$index macro $name"
        if {$name in $written} continue
        lappend written $name
        set box [$found getBBox]
        puts $pin_file "box $name [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
        foreach iterm [$found getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin_box [$iterm getBBox]
            puts $pin_file "pin $name [[$iterm getMTerm] getName] [[$iterm getNet] getName] [um [$pin_box xMin]] [um [$pin_box yMin]] [um [$pin_box xMax]] [um [$pin_box yMax]]"
        }
        continue
    }

    # Nearest input of a cell
    set best ""
    foreach iterm [$found getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] ok px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $iterm] }
    }
    if {$best eq ""} {
        puts "$index cell in [$found getName], no input"
        continue
    }
    set iterm [lindex $best 1]
    puts "$index cell in [$found getName], nearest input [[$iterm getMTerm] getName] (net [[$iterm getNet] getName])"
}
close $pin_file
