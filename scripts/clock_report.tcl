# ----------------------------------------------------------------------------
# clock_report.tcl  Insertion delay and skew of the clock trees
# ----------------------------------------------------------------------------
source flow/lib.tcl

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

# ----------------------------------------------------------------------------
# Targets, in ns at every corner
# ----------------------------------------------------------------------------
# The register skew holds for ring_clk too, because the ring shifts from
# register to register. A late SRAM clock eats into the read path behind the
# 5.3 ns clock to output and into the hold of the macro inputs, so the SRAM
# window is narrower on the late side. Clock pin slew is judged at typical,
# where the sign-off limit of 150 ps applies.
set insertion_limit     [setting CLOCK_INSERTION_NS  2.00]
set skew_limits         [dict create slow [setting CLOCK_SKEW_SLOW_NS 0.25] fast [setting CLOCK_SKEW_FAST_NS 0.20]]
set sram_early_limit    [setting CLOCK_SRAM_EARLY_NS 0.30]
set sram_late_limit     [setting CLOCK_SRAM_LATE_NS  0.15]
set slew_limit          [setting CLOCK_SLEW_PS       120]

set clocks {clk ring_clk}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set corner      [setting CLOCK_CORNER ""]
set db_file     [setting CLOCK_DB     build/flow/final.odb]
set spef_file   [setting CLOCK_SPEF   ""]
set result_file [setting CLOCK_RESULT build/clock_report/$corner.txt]

# The result file holds the rows, the notes and the verdict of the corner.
proc finish {lines failures} {
    global corner result_file
    set verdict [expr {[llength $failures] ? "FAIL: [join $failures {; }]" : "PASS"}]
    lappend lines "corner $corner: $verdict"
    file mkdir [file dirname $result_file]
    set channel [open $result_file w]
    puts $channel [join $lines "\n"]
    close $channel
    puts [join $lines "\n"]
    exit [expr {[llength $failures] > 0}]
}

# Typical views, for the clock pin slew
dict set corner_files typ {sg13g2_stdcell_typ_1p20V_25C.lib typ_1p20V_25C}

file delete $result_file
if {$corner ni [dict keys $corner_files]} {
    finish {} [list "CLOCK_CORNER must be one of [dict keys $corner_files]"]
}
foreach file [list $db_file {*}$spef_file] {
    if {![file exists $file]} { finish {} [list "$corner: $file is missing"] }
}

# Only this corner is loaded, because the latencies of several loaded corners
# mix in the arrival properties.
set corner_files [dict filter $corner_files key $corner]
read_kit
read_db $db_file
read_timing 1

if {$spef_file ne ""} {
    read_spef $spef_file
    set parasitics "SPEF $spef_file"
} else {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    set parasitics "none read, so every figure is an estimate from placement"
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] }
}

set failures {}
set sram_pins {}
foreach macro $macros {
    foreach pin [get_pins -of_objects [get_cells $macro] -filter "is_clock==1"] {
        set names {}
        foreach clock [get_property $pin clocks] { lappend names [get_property $clock name] }
        if {[llength $names] != 1} {
            lappend failures "$corner: [get_full_name $pin] is reached by [llength $names] clocks"
            continue
        }
        dict lappend sram_pins [lindex $names 0] $pin
    }
}

# Each arrival is taken midway between the early and late derated arrivals,
# which is how the port budgets count the mean. It includes the driving cell
# that the constraints put on the clock port.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        error "no clock arrival at [get_full_name $pin] (early '$early', late '$late')"
    }
    return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ----------------------------------------------------------------------------
# Clock pin slew at typical
# ----------------------------------------------------------------------------
if {$corner eq "typ"} {
    set worst 0.0
    set worst_pin ""
    set count 0
    foreach clock $clocks {
        foreach pin [all_registers -clock $clock -clock_pins] {
            set slew [expr {1000.0 * max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            incr count
            if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
        }
    }
    if {!$count} { finish {} [list "typ: no clock pin found"] }
    set lines [list [format "parasitics %s: %s" $corner $parasitics] \
        [format "targets %s: clock pin slew at most %.0f ps" $corner $slew_limit] \
        [format "slew      typ    %9d %6s %8.1f ps at %s" $count - $worst $worst_pin]]
    if {$worst > $slew_limit} {
        lappend failures [format "typ clock pin slew %.1f ps at %s over %.0f ps" $worst $worst_pin $slew_limit]
    }
    finish $lines $failures
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
set register_skew_limit [dict get $skew_limits $corner]
set rows {}
foreach clock $clocks {
    set registers {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_full_name [get_cells -of_objects $pin]] ni $macros} { lappend registers [arrival $pin] }
    }
    set srams {}
    if {[dict exists $sram_pins $clock]} {
        foreach pin [dict get $sram_pins $clock] { lappend srams [arrival $pin] }
    }
    if {![llength $registers]} {
        lappend failures "$clock $corner reaches no register"
        continue
    }

    set sinks [concat $registers $srams]
    set insertion_min  [tcl::mathfunc::min {*}$sinks]
    set insertion_max  [tcl::mathfunc::max {*}$sinks]
    set insertion_mean [mean $sinks]
    set register_mean  [mean $registers]
    set register_skew  [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]

    set row [format "%-9s %-6s %9d %6d %8.3f %8.3f %8.3f %8.3f %8.3f" $clock $corner \
        [llength $registers] [llength $srams] $insertion_min $insertion_max $insertion_mean $register_mean $register_skew]

    if {$insertion_max > $insertion_limit} {
        lappend failures [format "%s %s insertion delay %.3f ns over %.3f ns" $clock $corner $insertion_max $insertion_limit]
    }
    if {$register_skew > $register_skew_limit} {
        lappend failures [format "%s %s register skew %.3f ns over %.3f ns" $clock $corner $register_skew $register_skew_limit]
    }

    if {[llength $srams]} {
        set early [expr {[tcl::mathfunc::min {*}$srams] - $register_mean}]
        set late  [expr {[tcl::mathfunc::max {*}$srams] - $register_mean}]
        append row [format " %+8.3f %+8.3f" $early $late]
        if {$early < -$sram_early_limit} {
            lappend failures [format "%s %s SRAM clock %.3f ns ahead of the register mean, window %.3f ns" $clock $corner [expr {-$early}] $sram_early_limit]
        }
        if {$late > $sram_late_limit} {
            lappend failures [format "%s %s SRAM clock %.3f ns behind the register mean, window %.3f ns" $clock $corner $late $sram_late_limit]
        }
    } else {
        append row [format " %8s %8s" - -]
    }
    lappend rows $row
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
set lines {}
lappend lines [format "parasitics %s: %s" $corner $parasitics]
lappend lines [format "targets %s: insertion at most %.3f ns, register skew at most %.3f ns, SRAM clock from %.3f to %+.3f ns of the register mean" \
    $corner $insertion_limit $register_skew_limit [expr {-$sram_early_limit}] $sram_late_limit]
finish [concat $lines $rows] $failures
