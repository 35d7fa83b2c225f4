# ----------------------------------------------------------------------------
# global_place.tcl  Timing- and routability-driven global placement
# ----------------------------------------------------------------------------
source flow/lib.tcl

open_stage pdn
read_timing
check_macros_and_supplies

global_placement -density $place_density -timing_driven -routability_driven

# The partial blockage of the south band serves this placer alone, since the
# legaliser takes it as a hard one.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}

# ----------------------------------------------------------------------------
# Memory port cells at their macro pins
# ----------------------------------------------------------------------------
# The placer pulls the port registers of a bank towards the logic that feeds
# them, which put the edge bank write data and the bank address multiplexers
# north of the macro row, up to 1.2 mm from their pins. Routed through a gap,
# those wires broke the macro input slew limit. Each macro input's driver, with
# the buffers between, is moved to the pin when its output reaches nothing but
# macro pins, and so is the register behind a macro output that it alone
# loads. A buffer that drives a macro pin alone is moved in any case, so that
# the long wire ends on a cell input. The legaliser places them.
proc single_load {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return "" }
    set loads {}
    foreach other [$net getITerms] {
        if {$other ne $iterm && ![$other isOutputSignal]} { lappend loads $other }
    }
    return [expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}]
}

proc only_macro_loads {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[llength [[$iterm getNet] getBTerms]]} { return 0 }
        foreach load [[$iterm getNet] getITerms] {
            if {$load ne $iterm && ![[[$load getInst] getMaster] isBlock]} { return 0 }
        }
    }
    return 1
}

proc is_buffer {inst} { return [string match sg13g2_buf_* [[$inst getMaster] getName]] }

# The cells of a register's hold multiplexer, whose outputs reach only that
# register within a few levels, or "" when some output goes elsewhere.
proc feedback_cells {inst target depth} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[llength [[$iterm getNet] getBTerms]]} { return "" }
        foreach load [[$iterm getNet] getITerms] {
            if {$load eq $iterm || [$load getInst] eq $target} continue
            if {$depth == 0 || [[[$load getInst] getMaster] isBlock]} { return "" }
            set below [feedback_cells [$load getInst] $target [expr {$depth - 1}]]
            if {$below eq ""} { return "" }
            lappend found [$load getInst] {*}$below
        }
    }
    return [expr {[llength $found] ? $found : [list $inst]}]
}

set block [ord::get_db_block]
set clearance [expr {round(($macro_halo + 4.0) * 1000)}]
set moves [dict create]
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set cells {}
        if {[$iterm isInputSignal]} {
            set driver ""
            foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
            while {$driver ne "" && [single_load $driver] ne ""} {
                set cell [$driver getInst]
                if {[[$cell getMaster] isBlock]} break
                if {![is_buffer $cell]} {
                    lappend cells $cell
                    break
                }
                lappend cells $cell
                set driver ""
                foreach other [[[$cell findITerm A] getNet] getITerms] { if {[$other isOutputSignal]} { set driver $other } }
            }
            if {$driver ne "" && [single_load $driver] eq "" && ![[[$driver getInst] getMaster] isBlock]} {
                set source [$driver getInst]
                set extra {}
                foreach load [[$driver getNet] getITerms] {
                    set cell [$load getInst]
                    if {$load eq $driver || [[$cell getMaster] isBlock] || $cell in $cells} continue
                    set feedback [feedback_cells $cell $source 2]
                    if {$feedback eq ""} { set extra ""; break }
                    lappend extra $cell {*}$feedback
                }
                if {$extra ne "" || [only_macro_loads $source]} { lappend cells $source {*}$extra }
            }
        } else {
            set load [single_load $iterm]
            while {$load ne ""} {
                set cell [$load getInst]
                if {[[$cell getMaster] isBlock]} break
                lappend cells $cell
                if {![is_buffer $cell]} break
                set load [single_load [$cell findITerm X]]
            }
        }
        if {![llength $cells]} continue

        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        foreach cell [lsort -unique $cells] {
            if {$y - [$box yMin] < [$box yMax] - $y} {
                set cell_y [expr {[$box yMin] - $clearance - [[$cell getMaster] getHeight]}]
            } else {
                set cell_y [expr {[$box yMax] + $clearance}]
            }
            dict lappend moves [$cell getName] [list $x $cell_y]
        }
    }
}
dict for {name places} $moves {
    set cell [$block findInst $name]
    set x [expr {round([tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / double([llength $places]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / double([llength $places]))}]
    $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] $y
}
puts "global placement: [dict size $moves] memory port cells moved to their macro pins"

estimate_parasitics -placement
report_slack "global placement:"
check_constraints

save_stage global_place
