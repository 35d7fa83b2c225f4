# ----------------------------------------------------------------------------
# spare_check_fails.tcl  The change's spare check on a broken database
# ----------------------------------------------------------------------------
# The map is connected in memory, where the check must pass. Then
# SPARE_CHECK_BREAK=used puts a used spare's input back on its tie cell, or
# SPARE_CHECK_BREAK=unused takes an unused spare's input off its tie cell,
# and the check must fail. Nothing is written.
source flow/lib.tcl
source eco/wires.tcl
source eco/spare_map.tcl
source eco/check_spares.tcl

set db_file  [expr {[info exists ::env(ECO_DB)] ? $::env(ECO_DB) : "build/flow/final.odb"}]
set breakage [expr {[info exists ::env(SPARE_CHECK_BREAK)] ? $::env(SPARE_CHECK_BREAK) : ""}]
if {$breakage ni {used unused}} {
    puts "FAIL spare check test: SPARE_CHECK_BREAK must be used or unused"
    exit 1
}
if {![file exists $db_file]} {
    puts "FAIL spare check test: $db_file is missing"
    exit 1
}
read_db $db_file
set block [ord::get_db_block]

if {![info exists ::env(ECO_MAP)]} { set ::env(ECO_MAP) example }
if {[catch eco_map_load message] || ![llength $eco_spare_map]} {
    puts "FAIL spare check test: no change map ($::env(ECO_MAP)): $message"
    exit 1
}
lassign $eco_spare_map cell function pins
set prefix [regsub {_[a-z0-9]+_[0-9]+$} $cell ""]
puts "spare check test, $breakage: $db_file, map $::env(ECO_MAP), $cell with [join $pins { }]"

eco_apply_map
if {[catch check_eco_spares message]} {
    puts "FAIL spare check test, $breakage: the check fails on the connected map ($message)"
    exit 1
}

# ----------------------------------------------------------------------------
# Breakage
# ----------------------------------------------------------------------------
# A tie-low net of the used cell's group
set tie_net ""
foreach inst [$block getInsts] {
    if {[string match ${prefix}_tie_low_* [$inst getName]]} {
        set tie_net [[$inst findITerm L_LO] getNet]
        break
    }
}
if {$tie_net eq "" || $tie_net eq "NULL"} {
    puts "FAIL spare check test: no tie-low net in $prefix"
    exit 1
}

# The first input of the map's first cell, and the net it reads
set input ""
foreach {pin net_name} $pins {
    set iterm [[$block findInst $cell] findITerm $pin]
    if {[$iterm isInputSignal]} {
        set input $pin
        set base_net [$block findNet $net_name]
        break
    }
}
if {$input eq ""} {
    puts "FAIL spare check test: $cell has no input in the map"
    exit 1
}

switch -- $breakage {
    used {
        set target $cell
        set net    $tie_net
    }
    unused {
        set target ""
        foreach kind {nand2 nor2 inv buf} {
            for {set i 0} {$i < 4} {incr i} {
                set name ${prefix}_${kind}_$i
                if {$target eq "" && [lsearch -exact $eco_spare_map $name] < 0 && [$block findInst $name] ne "NULL"} {
                    set target $name
                }
            }
        }
        set input A
        set net $base_net
    }
}
if {$target eq ""} {
    puts "FAIL spare check test: no unused spare in $prefix"
    exit 1
}

# dont_touch is cleared for the move and set again, so that only the pin is wrong
set inst [$block findInst $target]
$inst setDoNotTouch 0
set iterm [$inst findITerm $input]
$iterm disconnect
$iterm connect $net
$inst setDoNotTouch 1
puts "spare check test, $breakage: $target/$input moved to [$net getName]"

if {[catch check_eco_spares message]} {
    puts "spare check test, $breakage: fails as it must ($message)"
    exit 0
}
puts "FAIL spare check test, $breakage: the check passed"
exit 1
