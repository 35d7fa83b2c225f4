# ----------------------------------------------------------------------------
# check_floorplan.tcl  Placed design against floorplan and scan targets
# ----------------------------------------------------------------------------
source flow/lib.tcl

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set placed_file [setting CHECK_DB    build/flow/detail_place.odb]
set start_file  [setting CHECK_START build/flow/floorplan.odb]
set pins_file   [setting CHECK_PINS  flow/sld.pins]

set failures 0
proc verdict {item ok detail} {
    global failures
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {!$ok} { incr failures }
}

proc um {value} { return [expr {$value / 1000.0}] }

# The core utilization of a block: cells and macros over the core.
proc utilization {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set core [$block getCoreArea]
    return [expr {100 * $area / (double([$core dx]) * [$core dy])}]
}

foreach file [list $placed_file $start_file $pins_file] {
    if {![file exists $file]} {
        verdict inputs 0 "$file is missing"
        exit 1
    }
}
read_db $placed_file
set block [ord::get_db_block]
set die [$block getDieArea]

# ----------------------------------------------------------------------------
# Utilization and outline
# ----------------------------------------------------------------------------
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start_file
set start [utilization [[$start_db getChip] getBlock]]
# The outline was sized for 52% at RTL freeze. Release 2.0's add-compare-select
# sums raise the start in the same outline, up to the bound of section 12.1.
verdict start_utilization [expr {$start >= 51.0 && $start <= 55.0}] [format "%.1f%% at the floorplan, 51%% to 55%%" $start]

set placed [utilization $block]
verdict placed_utilization [expr {$placed <= 70.0}] [format "%.1f%% placed, at most 70%%" $placed]

# The outline is frozen with the RTL, so any other die fails.
set outline [setting CHECK_OUTLINE $die_size]
if {[llength $outline] != 2} {
    verdict frozen_outline 0 "no frozen outline in die_size of flow/settings.tcl"
} else {
    lassign $outline frozen_width frozen_height
    set same [expr {[$die dx] == round($frozen_width * 1000) && [$die dy] == round($frozen_height * 1000)}]
    verdict frozen_outline $same \
        [format "%.2f x %.2f um, frozen %.2f x %.2f um" [um [$die dx]] [um [$die dy]] $frozen_width $frozen_height]
}

set ratio [expr {double([$die dx]) / [$die dy]}]
verdict outline [expr {abs($ratio - 1.6) <= 0.008}] \
    [format "%.2f x %.2f um, %.3f:1 with the long side north, target 1.6:1" [um [$die dx]] [um [$die dy]] $ratio]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_edges [read_pin_file $pins_file]
set listed {}
dict for {edge settings} $pin_edges {
    set names {}
    set spans {}
    foreach span [dict get $settings spans] {
        lassign $span from to members
        foreach name $members { lappend names $name; lappend spans [list $from $to] }
    }
    set layer [dict get $settings layer]
    set wrong {}
    set placed_pins {}
    foreach name $names span $spans {
        lappend listed $name
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { lappend wrong "$name missing"; continue }
        set pin [lindex [$bterm getBPins] 0]
        set box [lindex [$pin getBoxes] 0]
        set pin_layer [[$box getTechLayer] getName]
        if {$pin_layer ne $layer} { lappend wrong "$name on $pin_layer" }
        if {$edge eq "north"} {
            set along [expr {([$box xMin] + [$box xMax]) / 2.0}]
            set fraction [expr {$along / [$die dx]}]
            if {[$box yMax] != [$die yMax]} { lappend wrong "$name off the north edge" }
        } else {
            set along [expr {[$die dy] - ([$box yMin] + [$box yMax]) / 2.0}]
            set fraction [expr {$along / [$die dy]}]
            if {[$box xMin] != [$die xMin]} { lappend wrong "$name off the west edge" }
        }
        lassign $span from to
        if {$fraction < $from - 0.005 || $fraction > $to + 0.005} { lappend wrong "$name outside its span" }
        lappend placed_pins [list $along $name]
    }
    set order [lmap pair [lsort -real -index 0 $placed_pins] {lindex $pair 1}]
    if {$order ne $names} { lappend wrong "order differs from $pins_file" }
    verdict pins_$edge [expr {![llength $wrong]}] \
        [expr {[llength $wrong] ? [join [lrange $wrong 0 4] ", "] : "[llength $names] pins on $layer in the committed order"}]
}

set unlisted {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $listed} { lappend unlisted [$bterm getName] }
}
verdict pins_listed [expr {![llength $unlisted]}] \
    [expr {[llength $unlisted] ? "not in the pin file: [lrange $unlisted 0 9]" : "every signal port is in the pin file"}]

# ----------------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------------
set expected {
    *pointer_west* MX south
    *pointer_east* MX south
    *edge_bank_0*  R0 upper
    *code_bank_0*  R0 upper
    *code_bank_1*  R0 upper
    *edge_bank_1*  R0 upper
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set wrong {}
set upper {}
set core [$block getCoreArea]
foreach {pattern orientation row} $expected {
    set found [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] $pattern]
    if {[llength $found] != 1} { lappend wrong "$pattern found [llength $found] times"; continue }
    set inst [$block findInst [lindex $found 0]]
    if {[$inst getOrient] ne $orientation} { lappend wrong "[$inst getName] in [$inst getOrient]" }
    if {$row eq "south" && [[$inst getBBox] yMin] != [$core yMin]} { lappend wrong "[$inst getName] off the south edge" }
    if {$row eq "upper"} { lappend upper [list [[$inst getBBox] xMin] $pattern] }
}
set order [lmap pair [lsort -integer -index 0 $upper] {lindex $pair 1}]
if {$order ne {*edge_bank_0* *code_bank_0* *code_bank_1* *edge_bank_1*}} { lappend wrong "upper row order $order" }
verdict macros [expr {![llength $wrong] && [llength $macros] == 6}] \
    [expr {[llength $wrong] ? [join $wrong ", "] : "6 macros, pointers MX on the south edge, banks R0 in order"}]

# Each macro needs a hard blockage at least 5 um beyond its outline within the
# core, and no row may enter that keep-out.
set keep_out 5000
set wrong {}
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {max([$box xMin] - $keep_out, [$core xMin])}]
    set y0 [expr {max([$box yMin] - $keep_out, [$core yMin])}]
    set x1 [expr {min([$box xMax] + $keep_out, [$core xMax])}]
    set y1 [expr {min([$box yMax] + $keep_out, [$core yMax])}]
    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
        if {[$area xMin] <= $x0 && [$area yMin] <= $y0 && [$area xMax] >= $x1 && [$area yMax] >= $y1} { set covered 1 }
    }
    if {!$covered} { lappend wrong "[$inst getName] has no hard keep-out" }
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMin] < $x1 && $x0 < [$area xMax] && [$area yMin] < $y1 && $y0 < [$area yMax]} {
            lappend wrong "row [$row getName] enters [$inst getName]"
            break
        }
    }
}
verdict keep_outs [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? [join [lrange $wrong 0 4] ", "] : "every macro has a 5 um hard keep-out and no row in it"}]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The scan pins and bterms that a net reaches through buffers.
proc scan_loads {net} {
    set pins {}
    set ports {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} { lappend pins $inst }
            if {[regexp {^sg13g2_(buf|dlygate)} $master] && [$iterm isInputSignal]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return [list $pins $ports]
}

set chained 0
set wrong {}
set lengths {}
for {set index 0} {$index < 10} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { lappend wrong "scan_in\[$index\] unconnected"; continue }
    lassign [scan_loads [$bterm getNet]] pins ports
    set registers {}
    set domains {}
    set end ""
    set output "scan_out\[$index\]"
    while {[llength $pins] == 1 && $output ni $ports} {
        set register [lindex $pins 0]
        if {$register in $registers} { lappend wrong "chain $index loops"; break }
        lappend registers $register
        set domain [clock_port [[$register findITerm CLK] getNet]]
        if {$domain ni $domains} { lappend domains $domain }
        lassign [scan_loads [[$register findITerm Q] getNet]] pins ports
    }
    if {[llength $pins] > 1} { lappend wrong "chain $index forks" }
    if {$output ni $ports || [llength $pins]} { lappend wrong "chain $index does not end on $output" }
    if {[llength $registers] > 600} { lappend wrong "chain $index holds [llength $registers]" }
    set expected_domain [expr {$index < 8 ? "clk" : "ring_clk"}]
    if {$domains ne [list $expected_domain]} { lappend wrong "chain $index in domains '$domains'" }

    # A synchronizer's first stage drives the D pin of its next stage.
    set tail [lindex $registers end]
    if {$tail ne "" && [string match *sync* [$tail getName]]} {
        foreach iterm [[[$tail findITerm Q] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "D" && [string match *sync* [[$iterm getInst] getName]]} {
                lappend wrong "chain $index ends on the first stage [$tail getName]"
            }
        }
    }
    lappend lengths [llength $registers]
    incr chained [llength $registers]
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr scan_flops }
}
if {$chained != $scan_flops} { lappend wrong "$chained of $scan_flops scan flops on chains" }
verdict scan_chains [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? [join [lrange $wrong 0 4] ", "] : "10 chains of $lengths registers, one domain each"}]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
set signal_layers {Metal2 Metal3 Metal4 Metal5}
set wrong {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
            if {(!$supply && $layer ni $signal_layers) || ($supply && $layer ne "TopMetal1")} {
                lappend wrong "[$bterm getName] on $layer"
            }
        }
    }
}
set metal2 [[[$block getTech] findLayer Metal2] getRoutingLevel]
set metal5 [[[$block getTech] findLayer Metal5] getRoutingLevel]
if {[$block getMinRoutingLayer] < $metal2 || [$block getMaxRoutingLayer] > $metal5} {
    lappend wrong "routing levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer]"
}

proc box_layer {box} {
    if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        return [[$via getTopLayer] getName]
    }
    return [[$box getTechLayer] getName]
}

set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[box_layer $box] eq "TopMetal2"} { lappend wrong "[$net getName] on TopMetal2"; break }
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$step > $odb::dbWireDecoder_VWIRE} continue
        set layer [[$decoder getLayer] getName]
        if {$layer ni [concat Metal1 $signal_layers]} { lappend wrong "[$net getName] routed on $layer"; break }
    }
}
verdict layers [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? [join [lrange $wrong 0 4] ", "] : "signals on Metal2 to Metal5, supplies on TopMetal1, nothing on TopMetal2"}]

puts [expr {$failures ? "CHECK FAIL: $failures items" : "CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
