# ----------------------------------------------------------------------------
# pin_order.tcl  Pin table of the final database for hand-off
# ----------------------------------------------------------------------------
source flow/lib.tcl

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set db_file  [setting PIN_ORDER_DB   $flow_dir/final.odb]
set pin_list [setting PIN_ORDER_PINS $pin_file]
set csv_file [setting PIN_ORDER_CSV  build/handoff/sld_pins.csv]

proc stop {message} {
    puts "handoff pins: FAIL, $message"
    exit 1
}

# A failed run must not leave an older table behind that looks current.
file delete $csv_file
foreach file [list $db_file $pin_list] {
    if {![file exists $file]} { stop "$file is missing" }
}

# The database carries its technology and masters, so no kit views are read.
read_db $db_file
set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]

# order, pin, use, side, layer, width, height and centre of one shape in um
proc pin_row {order name use side box} {
    global units
    set sizes {}
    foreach value [list [$box getDX] [$box getDY] \
            [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]] {
        lappend sizes [format %.3f [expr {double($value) / $units}]]
    }
    return [join [concat [list $order $name $use $side [[$box getTechLayer] getName]] $sizes] ","]
}

# ----------------------------------------------------------------------------
# Pin file against the database
# ----------------------------------------------------------------------------
set listed {}
set expected {}
dict for {edge settings} [read_pin_file $pin_list] {
    foreach span [dict get $settings spans] {
        foreach name [lindex $span 2] {
            if {$name in $listed} { stop "$name is listed twice in $pin_list" }
            lappend listed $name
            dict set expected $name [list $edge [dict get $settings layer]]
        }
    }
}

set missing {}
foreach name $listed {
    if {[$block findBTerm $name] eq "NULL"} { lappend missing $name }
}
set unlisted {}
set supplies {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supplies $bterm
    } elseif {[$bterm getName] ni $listed} {
        lappend unlisted [$bterm getName]
    }
}
set differences {}
if {[llength $missing]} {
    lappend differences "not in $db_file: [lrange $missing 0 9]"
}
if {[llength $unlisted]} {
    lappend differences "not in $pin_list: [lrange $unlisted 0 9]"
}
if {[llength $differences]} { stop [join $differences ", "] }

# ----------------------------------------------------------------------------
# Signal pins in the order of the pin file
# ----------------------------------------------------------------------------
set rows [list "order,pin,use,side,layer,width_um,height_um,x_um,y_um"]
set order 0
set previous {}
foreach name $listed {
    set bterm [$block findBTerm $name]
    set boxes [concat {*}[lmap pin [$bterm getBPins] {$pin getBoxes}]]
    if {[llength $boxes] != 1} { stop "$name has [llength $boxes] shapes, expected one" }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]

    if {[$box yMax] == [$die yMax]} {
        set side north
        set along [expr {[$box xMin] + [$box xMax]}]
    } elseif {[$box xMin] == [$die xMin]} {
        set side west
        set along [expr {-([$box yMin] + [$box yMax])}]
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
        set along [expr {[$box xMin] + [$box xMax]}]
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
        set along [expr {-([$box yMin] + [$box yMax])}]
    } else {
        stop "$name lies on no edge of the die"
    }

    lassign [dict get $expected $name] listed_side listed_layer
    if {$side ne $listed_side || $layer ne $listed_layer} {
        stop "$name is on the $side edge in $layer, the pin file asks for $listed_side in $listed_layer"
    }

    # North pins run from the west end and west pins from the north end.
    if {[dict exists $previous $side] && $along <= [dict get $previous $side]} {
        stop "$name is out of the order of $pin_list along the $side edge"
    }
    dict set previous $side $along

    incr order
    lappend rows [pin_row $order $name [string tolower [$bterm getIoType]] $side $box]
}

# ----------------------------------------------------------------------------
# Supply straps
# ----------------------------------------------------------------------------
# The TopMetal1 straps of the grid are the block's supply pins. They are
# reached from above, so their side is given as top.
if {[lsort [lmap bterm $supplies {$bterm getName}]] ne {VDD VSS}} {
    stop "supply pins [lmap bterm $supplies {$bterm getName}] in $db_file, expected VDD and VSS"
}
set straps 0
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    set boxes {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] { lappend boxes [list [$box xMin] $box] }
    }
    if {![llength $boxes]} { stop "supply pin $net has no shapes" }
    foreach pair [lsort -integer -index 0 $boxes] {
        set box [lindex $pair 1]
        set layer [[$box getTechLayer] getName]
        if {$layer ne "TopMetal1"} { stop "supply pin $net has a shape on $layer" }
        incr order
        incr straps
        lappend rows [pin_row $order $net [string tolower [$bterm getSigType]] top $box]
    }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
file mkdir [file dirname $csv_file]
set channel [open $csv_file w]
puts $channel [join $rows "\n"]
close $channel
puts [format "handoff pins: wrote %s, %d signal pins in the order of %s and %d TopMetal1 supply straps" \
    $csv_file [llength $listed] $pin_list $straps]
