# ----------------------------------------------------------------------------
# handoff_check.tcl  Hand-off views read back against the routed block
# ----------------------------------------------------------------------------
source flow/lib.tcl

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set role      [setting HANDOFF_CHECK_ROLE   ""]
set corner    [setting HANDOFF_CHECK_CORNER ""]
set mode      [setting HANDOFF_CHECK_MODE   ""]
set views     [setting HANDOFF_CHECK_VIEWS build/handoff]
set out       [setting HANDOFF_CHECK_OUT   build/handoff_check]
set db_file   [setting HANDOFF_CHECK_DB   build/flow/final.odb]
set pins_file [setting HANDOFF_CHECK_PINS flow/sld.pins]

set supply_pins {VDD VSS}

# Signal ports without port figures, each for a stated reason: the resets are
# bounded by set_max_delay alone, and the test inputs are held by case
# analysis in mode func.
set reset_ports    {rst_n ring_rst_n}
set constant_ports {test_mode scan_en}

# Every role leaves one result file, which ends in a marker line only when the
# role ran to its end. The shell wrapper counts a file without it as a failure.
proc finish {lines} {
    global result_file
    lappend lines "end of result"
    set channel [open $result_file w]
    puts $channel [join $lines "\n"]
    close $channel
    exit 0
}

proc require {files} {
    foreach file $files {
        if {![file exists $file]} { error "$file is missing" }
    }
}

proc ns {seconds} { return [format "%.4f" [expr {$seconds * 1e9}]] }

file mkdir $out
if {$role ni {lef model flat compare sdc}} { error "HANDOFF_CHECK_ROLE must be lef, model, flat, compare or sdc" }
if {$role ne "lef" && $corner ni [dict keys $corner_files]} {
    error "HANDOFF_CHECK_CORNER must be one of [dict keys $corner_files]"
}
if {($role eq "sdc") != ($mode in {func shift})} { error "HANDOFF_CHECK_MODE must be func or shift for role sdc, and empty otherwise" }
set result_file $out/[join [concat $mode $corner $role] _].txt
file delete $result_file

# ============================================================================
# Abstract
# ============================================================================
if {$role eq "lef"} {
    require [list $db_file $views/sld.lef $pins_file]

    set lines {}
    proc verdict {item ok detail} {
        upvar lines lines
        set line [format "%-4s lef %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
        puts $line
        lappend lines $line
    }

    # The routed database brings the technology, and its die is the outline
    # that the abstract must carry.
    read_db $db_file
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set units [$block getDbUnitsPerMicron]
    read_lef $views/sld.lef
    set master [[ord::get_db] findMaster sld]
    if {$master eq "NULL"} {
        verdict macro 0 "$views/sld.lef holds no macro sld"
        finish $lines
    }
    verdict macro 1 "$views/sld.lef holds macro sld"

    # ------------------------------------------------------------------------
    # Outline
    # ------------------------------------------------------------------------
    set width  [$master getWidth]
    set height [$master getHeight]
    proc um {value} { return [format %.2f [expr {double($value) / $::units}]] }
    set outline "[um $width] x [um $height] um"
    set wrong {}
    if {$width != [$die dx] || $height != [$die dy]} {
        lappend wrong "SIZE $outline, die of $db_file [um [$die dx]] x [um [$die dy]] um"
    }
    lassign [lmap size $die_size {expr {round($size * $units)}}] frozen_width frozen_height
    if {$width != $frozen_width || $height != $frozen_height} {
        lappend wrong "SIZE $outline, frozen outline [join $die_size { x }] um"
    }
    verdict outline [expr {![llength $wrong]}] \
        [expr {[llength $wrong] ? [join $wrong ", "] : "SIZE $outline, as the die of $db_file and the frozen outline"}]

    # Shapes of a pin or obstruction: {layer xMin yMin xMax yMax}, a via by
    # each of its layers.
    proc shapes {boxes} {
        set found {}
        foreach box $boxes {
            if {[$box isVia]} {
                set via [$box getTechVia]
                set layers [expr {$via eq "NULL" ? {} : [lmap via_box [$via getBoxes] {[$via_box getTechLayer] getName}]}]
            } else {
                set layers [list [[$box getTechLayer] getName]]
            }
            foreach layer [lsort -unique $layers] {
                lappend found [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        return $found
    }

    set pin_shapes {}
    set pin_types {}
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
        dict set pin_shapes [$mterm getName] [shapes $boxes]
        dict set pin_types [$mterm getName] [$mterm getSigType]
    }

    # ------------------------------------------------------------------------
    # Signal pins by edge
    # ------------------------------------------------------------------------
    set listed {}
    dict for {edge settings} [read_pin_file $pins_file] {
        set layer [dict get $settings layer]
        set names {}
        set placed {}
        set wrong {}
        foreach span [dict get $settings spans] {
            lassign $span from to members
            foreach name $members {
                lappend names $name
                lappend listed $name
                if {![dict exists $pin_shapes $name]} { lappend wrong "$name missing"; continue }
                set shapes [dict get $pin_shapes $name]
                if {![llength $shapes]} { lappend wrong "$name has no shape"; continue }
                set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
                if {$layers ne [list $layer]} { lappend wrong "$name on $layers" }
                set x0 [tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 1}]]
                set y0 [tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 2}]]
                set x1 [tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 3}]]
                set y1 [tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 4}]]
                if {$edge eq "north"} {
                    set along [expr {($x0 + $x1) / 2.0}]
                    set fraction [expr {$along / $width}]
                    if {$y1 != $height} { lappend wrong "$name off the north edge" }
                } elseif {$edge eq "west"} {
                    set along [expr {$height - ($y0 + $y1) / 2.0}]
                    set fraction [expr {$along / $height}]
                    if {$x0 != 0} { lappend wrong "$name off the west edge" }
                } else {
                    lappend wrong "edge $edge of $pins_file is not checked here"
                    continue
                }
                if {$fraction < $from - 0.005 || $fraction > $to + 0.005} {
                    lappend wrong [format "%s at %.3f of the edge, outside its span %s to %s" $name $fraction $from $to]
                }
                lappend placed [list $along $name]
            }
        }
        set order [lmap pair [lsort -real -index 0 $placed] {lindex $pair 1}]
        set present [lmap name $names {expr {[dict exists $pin_shapes $name] ? $name : [continue]}}]
        if {$order ne $present} {
            set first [lindex [lmap a $order b $present {expr {$a ne $b ? "$a stands where $b is listed" : [continue]}}] 0]
            lappend wrong "order differs from $pins_file ($first)"
        }
        verdict pins_$edge [expr {![llength $wrong]}] \
            [expr {[llength $wrong] ? [join [lrange $wrong 0 5] ", "] : "[llength $names] pins on $layer in the committed order"}]
    }

    # ------------------------------------------------------------------------
    # Extra pins and supplies
    # ------------------------------------------------------------------------
    set extra {}
    dict for {name type} $pin_types {
        if {$name ni $listed && $name ni $supply_pins} { lappend extra "$name ($type)" }
    }
    verdict pins_listed [expr {![llength $extra]}] \
        [expr {[llength $extra] ? "not in $pins_file: [lrange $extra 0 9]" : "no pin beyond $pins_file and the supplies"}]

    set wrong {}
    foreach name $supply_pins type {POWER GROUND} {
        if {![dict exists $pin_types $name]} { lappend wrong "$name missing"; continue }
        if {[dict get $pin_types $name] ne $type} { lappend wrong "$name is [dict get $pin_types $name]" }
        set layers [lsort -unique [lmap shape [dict get $pin_shapes $name] {lindex $shape 0}]]
        if {$layers ne "TopMetal1"} { lappend wrong "$name on $layers" }
    }
    verdict supplies [expr {![llength $wrong]}] \
        [expr {[llength $wrong] ? [join $wrong ", "] : "[join $supply_pins { and }] on TopMetal1 alone"}]

    # ------------------------------------------------------------------------
    # TopMetal2
    # ------------------------------------------------------------------------
    set wrong {}
    dict for {name shapes} $pin_shapes {
        foreach shape $shapes {
            if {[lindex $shape 0] eq "TopMetal2"} { lappend wrong "pin $name" }
        }
    }
    foreach shape [shapes [$master getObstructions]] {
        if {[lindex $shape 0] eq "TopMetal2"} {
            lappend wrong [format "obstruction %.2f %.2f %.2f %.2f" {*}[lmap value [lrange $shape 1 4] {expr {$value / 1000.0}}]]
        }
    }
    verdict topmetal2 [expr {![llength $wrong]}] \
        [expr {[llength $wrong] ? "TopMetal2 is used: [join [lrange $wrong 0 4] {, }]" : "no pin or obstruction on TopMetal2"}]

    finish $lines
}

# ============================================================================
# Port timing
# ============================================================================
# Each figure counts from the clock edge at the clock port of the session, so
# it is the same quantity in the flat block and in the wrapper, whatever pin
# the constraints take as reference. With a the arrival at the data port and s
# the worst slack to registers of the same clock:
#   setup  period - (a + s)   latest data arrival before the next edge
#   hold   a - s              earliest data change after the edge
#   output a at the port      clock to output, latest (max) and earliest (min)
# Uncertainty, derates, the driving cells and the loads of the constraints are
# part of every figure.

# The launching clock and edge of a path, from its tag.
proc launch_clock {path} {
    if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) clk_src} [$path tag] -> clock edge]} {
        error "unparsed path tag '[$path tag]'"
    }
    return [list $clock $edge]
}

# Figures of one port: {clock kind seconds ...}. Path delays (resets) and
# crossings have no figure and are returned as notes.
proc port_figures {port direction} {
    set figures {}
    set notes {}
    foreach delay {max min} {
        if {$direction eq "input"} {
            set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        } else {
            set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        }
        foreach end $ends {
            set target [sta::get_name [$end target_clk]]
            lassign [launch_clock [$end path]] source edge
            set role [$end check_role]
            set capture [[$end target_clk_edge] transition]
            if {[$end is_path_delay] || $source ne $target || $edge ne "^" || $capture ne "^"} {
                lappend notes "$role $source $target"
                continue
            }
            set clock [sta::find_clock $target]
            if {[$clock time rise] != 0.0} { error "clock $target does not rise at 0" }
            set period [expr {[get_property [get_clocks $target] period] * 1e-9}]
            set slack [$end slack]
            if {$direction eq "input"} {
                if {![$end is_check] || $role ni {setup hold}} {
                    lappend notes "$role $source $target"
                    continue
                }
                set arrival [[lindex [get_property $end points] 0] arrival]
                set value [expr {$role eq "setup" ? $period - ($arrival + $slack) : $arrival - $slack}]
                set kind $role
            } else {
                if {![$end is_output_delay]} {
                    lappend notes "$role $source $target"
                    continue
                }
                set value [$end data_arrival_time]
                set kind output_$delay
            }
            if {![string is double -strict $value] || abs($value) > 1e-6} {
                error "implausible figure for [get_full_name $port] $kind: $value s"
            }
            set key [list $target $kind]
            if {![dict exists $figures $key]} {
                dict set figures $key $value
            } elseif {$kind in {setup hold output_max}} {
                dict set figures $key [expr {max($value, [dict get $figures $key])}]
            } else {
                dict set figures $key [expr {min($value, [dict get $figures $key])}]
            }
        }
    }
    return [list $figures [lsort -unique $notes]]
}

# The constraints are read from a folder of the session, where
# constraints/sld_common.sdc is the hand-off copy, because the functional
# constraints source it by that relative path.
proc read_views_sdc {} {
    global views out corner
    set here [pwd]
    set folder [file join $here $out $corner]
    file mkdir $folder
    file delete $folder/constraints
    file link -symbolic $folder/constraints [file join $here $views]
    set ::clock_tree_built 1
    cd $folder
    set failed [catch {read_sdc [file join $here $views sld_func.sdc]} message]
    cd $here
    if {$failed} { error "$views/sld_func.sdc: $message" }
}

# The reference of the port delays, as at_mean_arrival gave it.
proc reference {words} {
    return [lmap word $words {expr {[string match _*_p_Pin $word] ? [get_full_name $word] : $word}}]
}

proc write_figures {header} {
    set lines $header
    set ports {}
    foreach port [all_inputs] { lappend ports [list [get_full_name $port] input] }
    foreach port [all_outputs] { lappend ports [list [get_full_name $port] output] }
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    foreach pair [lsort -index 0 $ports] {
        lassign $pair name direction
        lappend lines "port $name $direction"
        if {$name in $clock_ports} {
            lappend lines "clock $name"
            continue
        }
        set value [sta::pin_case_logic_value [sta::get_port_pin [get_ports $name]]]
        if {$value in {0 1}} { lappend lines "constant $name $value" }
        lassign [port_figures [get_ports $name] $direction] figures notes
        dict for {key value} $figures {
            lappend lines "figure $name [lindex $key 0] [lindex $key 1] [ns $value]"
        }
        foreach note $notes { lappend lines "note $name $note" }
    }
    finish $lines
}

# ----------------------------------------------------------------------------
# Liberty view in a wrapper
# ----------------------------------------------------------------------------
if {$role eq "model"} {
    set cell_lib $kit_cells/lib/[lindex [dict get $corner_files $corner] 0]
    set model_lib $views/sld_$corner.lib
    require [list $cell_lib $model_lib $views/sld_func.sdc $views/sld_common.sdc]

    read_liberty $cell_lib
    read_liberty $model_lib
    set cell [sta::find_liberty_cell sld]
    if {$cell eq "NULL" || $cell eq ""} { error "$model_lib holds no cell sld" }

    # Wrapper with the block's signal ports, each wired straight to the cell.
    set names {}
    set declarations {}
    set connections {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        set name [$port name]
        if {$name in $supply_pins} continue
        set range ""
        if {[$port is_bus]} { regexp {\[\d+:\d+\]} [$port bus_name] range }
        lappend names $name
        lappend declarations "  [get_property $port direction] $range $name;"
        lappend connections "    .$name\($name\)"
    }
    $ports finish
    file mkdir $out/$corner
    set wrapper $out/$corner/sld_wrapper.v
    set channel [open $wrapper w]
    puts $channel "module sld_wrapper ([join $names {, }]);"
    puts $channel [join $declarations "\n"]
    puts $channel "  sld block (\n[join $connections ",\n"]\n  );"
    puts $channel "endmodule"
    close $channel

    read_verilog $wrapper
    link_design sld_wrapper
    read_views_sdc
    write_figures [list "session model $corner: $model_lib in $wrapper" \
        "reference $corner model: [reference $core_clock]" "reference $corner model: [reference $ring_clock]"]
}

# ----------------------------------------------------------------------------
# Routed block, flat
# ----------------------------------------------------------------------------
if {$role eq "flat"} {
    set spef_file [setting HANDOFF_CHECK_SPEF [file rootname $db_file]_$corner.spef]
    require [list $db_file $spef_file $views/sld_func.sdc $views/sld_common.sdc]

    # Only this corner is loaded, as in the session that wrote the Liberty view.
    set corner_files [dict filter $corner_files key $corner]
    read_kit
    read_db $db_file
    read_spef $spef_file
    read_views_sdc
    write_figures [list "session flat $corner: $db_file with $spef_file" \
        "reference $corner flat: [reference $core_clock]" "reference $corner flat: [reference $ring_clock]"]
}

# ============================================================================
# Stand-alone constraints of one mode and corner
# ============================================================================
# Each file is read in a session of its own with the hand-off netlist, the
# kit Liberty of its corner and the corner's SPEF, as the integrator reads it.
if {$role eq "sdc"} {
    lassign [dict get $corner_files $corner] cell_lib macro_suffix
    set libraries [list $kit_cells/lib/$cell_lib]
    foreach master $macro_masters { lappend libraries $kit_srams/lib/${master}_${macro_suffix}.lib }
    set sdc_file  $views/sld_${mode}_$corner.sdc
    set spef_file $views/sld_$corner.spef
    require [concat $libraries [list $views/sld.v $spef_file $sdc_file]]

    set lines {}
    proc verdict {item ok detail} {
        upvar lines lines
        global mode corner
        set line [format "%-4s %-10s %-8s %s" [expr {$ok ? "PASS" : "FAIL"}] ${mode}_$corner $item $detail]
        puts $line
        lappend lines $line
    }

    # ------------------------------------------------------------------------
    # Read
    # ------------------------------------------------------------------------
    # A warning counts as a failure, because write_sdc names only objects of
    # the block, so any object not found means that the views disagree.
    sta::redirect_string_begin
    set failed [catch {
        foreach library $libraries { read_liberty $library }
        read_verilog $views/sld.v
        link_design sld
        read_spef $spef_file
        read_sdc $sdc_file
    } message]
    set warnings [regexp -all -inline -line {^.*(?:Warning|Error).*$} [sta::redirect_string_end]]
    if {$failed} { lappend warnings [lindex [split $message "\n"] 0] }
    verdict read [expr {![llength $warnings]}] [expr {[llength $warnings] \
        ? "warnings or errors ([llength $warnings]): [join [lrange $warnings 0 2] {; }]" \
        : "[file tail $sdc_file] with sld.v and [file tail $spef_file], no warning"}]
    if {$failed} { finish $lines }

    # ------------------------------------------------------------------------
    # Clocks
    # ------------------------------------------------------------------------
    # check_timing_cmd flags: no input delay, no output delay, multiple clocks,
    # no clock, unconstrained endpoints, loops, generated clocks
    proc timing_problems {flags} {
        return [lmap problem [sta::check_timing_cmd {*}$flags] {
            format "%s (%s)" [lindex $problem 0] [join [lrange $problem 1 3] " "]
        }]
    }
    set clock_names [lmap clock [all_clocks] {get_name $clock}]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set problems [timing_problems {0 0 1 1 0 0 1}]
    if {![llength $clock_names]} { lappend problems "no clock" }
    verdict clocks [expr {![llength $problems]}] [expr {[llength $problems] \
        ? [join $problems ", "] : "[join $clock_names { and }] on [join $clock_ports { and }], every register clocked"}]

    # ------------------------------------------------------------------------
    # Port delays
    # ------------------------------------------------------------------------
    set inputs {}
    set held {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in $clock_ports} continue
        set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
        if {$value in {0 1}} { lappend held $name=$value; continue }
        lappend inputs $name
    }
    set outputs [all_outputs]
    set problems [timing_problems {1 1 0 0 1 1 0}]
    if {![llength $inputs]} { lappend problems "no input left to carry an input delay" }
    if {![llength $outputs]} { lappend problems "no output" }
    verdict delays [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems ", "] : \
        "[llength $inputs] inputs and [llength $outputs] outputs with port delays, every endpoint constrained, held [join $held { }]"}]
    finish $lines
}

# ============================================================================
# Comparison of one corner
# ============================================================================
# Model and flat figures may differ by 0.10 ns. The Liberty view holds scalar
# checks and a clock tree delay taken at an ideal edge on its pins, while the
# integrator's sg13g2_buf_4 gives the clock pins a slow edge that delays the
# first tree buffer by about 0.08 ns at slow. Its output tables are linear
# between load points, a few ps at the 20 fF load.
set tolerance_ns 0.10

if {$role eq "compare"} {
    require [list $out/${corner}_model.txt $out/${corner}_flat.txt $pins_file]

    proc read_figures {file} {
        set channel [open $file]
        set text [read $channel]
        close $channel
        set figures {}
        set ports {}
        set notes {}
        set clocks {}
        set constants {}
        set header {}
        set complete 0
        foreach line [split $text "\n"] {
            set words [regexp -all -inline {\S+} $line]
            switch -- [lindex $words 0] {
                figure   { dict set figures [lrange $words 1 3] [lindex $words 4] }
                port     { dict set ports [lindex $words 1] [lindex $words 2] }
                note     { lappend notes [lrange $words 1 end] }
                clock    { lappend clocks [lindex $words 1] }
                constant { dict set constants [lindex $words 1] [lindex $words 2] }
                session - reference { lappend header $line }
                end      { set complete 1 }
                ""       {}
                default  { error "$file: unparsed line '$line'" }
            }
        }
        if {!$complete} { error "$file ends early" }
        return [list $figures $ports $notes $header [dict create clocks $clocks constants $constants]]
    }
    lassign [read_figures $out/${corner}_model.txt] model model_ports model_notes model_header model_held
    lassign [read_figures $out/${corner}_flat.txt]  flat  flat_ports  flat_notes  flat_header  flat_held

    set lines [concat $flat_header $model_header]
    proc verdict {item ok detail} {
        upvar lines lines
        global corner
        set line [format "%-4s %-4s %-30s %s" [expr {$ok ? "PASS" : "FAIL"}] $corner $item $detail]
        lappend lines $line
    }

    # ------------------------------------------------------------------------
    # Ports of both views
    # ------------------------------------------------------------------------
    set listed {}
    dict for {edge settings} [read_pin_file $pins_file] {
        foreach span [dict get $settings spans] { lappend listed {*}[lindex $span 2] }
    }
    set wrong {}
    foreach {name ports} [list model $model_ports flat $flat_ports] {
        set missing [lmap pin $listed {expr {[dict exists $ports $pin] ? [continue] : $pin}}]
        set extra [lmap pin [dict keys $ports] {expr {$pin in $listed ? [continue] : $pin}}]
        if {[llength $missing]} { lappend wrong "$name lacks [lrange $missing 0 5]" }
        if {[llength $extra]} { lappend wrong "$name adds [lrange $extra 0 5]" }
    }
    foreach pin $listed {
        if {[dict exists $model_ports $pin] && [dict exists $flat_ports $pin] \
                && [dict get $model_ports $pin] ne [dict get $flat_ports $pin]} {
            lappend wrong "$pin is [dict get $model_ports $pin] in the model"
        }
    }
    verdict ports [expr {![llength $wrong]}] \
        [expr {[llength $wrong] ? [join $wrong ", "] : "[llength $listed] signal ports in both, directions alike"}]

    # ------------------------------------------------------------------------
    # Figures of every port
    # ------------------------------------------------------------------------
    # Every listed port carries a figure for each check, as many in the model
    # as in the flat block. Only clocks, resets with a path delay, and test
    # inputs held constant have none, and each must show that in both views.
    proc port_kinds {figures pin} {
        set kinds {}
        dict for {key value} $figures {
            lassign $key port clock kind
            if {$port eq $pin} { dict lappend kinds $clock $kind }
        }
        return $kinds
    }
    set check_kinds {input {hold setup} output {output_max output_min}}
    set wrong {}
    set timed 0
    set clock_pins {}
    set held {}
    foreach pin $listed {
        set clock_in    [lmap view [list $model_held $flat_held] {expr {$pin in [dict get $view clocks]}}]
        set constant_in [lmap view [list $model_held $flat_held] {dict exists [dict get $view constants] $pin}]
        set noted_in    [lmap notes [list $model_notes $flat_notes] {expr {$pin in [lmap note $notes {lindex $note 0}]}}]
        set model_kinds [port_kinds $model $pin]
        set flat_kinds  [port_kinds $flat $pin]
        set model_count [llength [concat {*}[dict values $model_kinds]]]
        set flat_count  [llength [concat {*}[dict values $flat_kinds]]]

        if {$clock_in eq {1 1}} { lappend clock_pins $pin; continue }
        if {$clock_in ne {0 0}} { lappend wrong "$pin is a clock in one view only"; continue }
        if {$pin in $reset_ports} {
            if {$noted_in ne {1 1}} { lappend wrong "$pin is not bounded by a path delay in both views" }
            continue
        }
        if {$pin in $constant_ports} {
            set values [lmap view [list $model_held $flat_held] {
                expr {[dict exists [dict get $view constants] $pin] ? [dict get $view constants $pin] : "free"}
            }]
            if {$constant_in ne {1 1} || [lindex $values 0] ne [lindex $values 1]} {
                lappend wrong "$pin is [lindex $values 0] in the model and [lindex $values 1] in the flat block"
            } else {
                lappend held $pin=[lindex $values 0]
            }
            continue
        }

        if {!$model_count && !$flat_count} { lappend wrong "$pin has no figure"; continue }
        if {$model_count != $flat_count} {
            lappend wrong "$pin has $model_count figures in the model and $flat_count in the flat block"
            continue
        }
        set direction [expr {[dict exists $flat_ports $pin] ? [dict get $flat_ports $pin] : "input"}]
        foreach {view kinds_by_clock} [list model $model_kinds flat $flat_kinds] {
            dict for {clock kinds} $kinds_by_clock {
                if {[lsort $kinds] ne [dict get $check_kinds $direction]} { lappend wrong "$pin has only $kinds for $clock in $view" }
            }
        }
        incr timed
    }
    verdict figures [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join [lrange $wrong 0 5] ", "] : \
        "$timed ports with every figure in both, clocks $clock_pins, resets $reset_ports by path delays, held [join $held { }]"}]

    set keys [lsort -unique [concat [dict keys $model] [dict keys $flat]]]
    set one_sided [lmap key $keys {expr {[dict exists $model $key] && [dict exists $flat $key] ? [continue] : $key}}]
    verdict arcs [expr {![llength $one_sided]}] \
        [expr {[llength $one_sided] ? "figures in one session only: [lrange $one_sided 0 5]" : "[llength $keys] port figures in both"}]

    set note_ports [lsort -unique [lmap note [concat $model_notes $flat_notes] {lindex $note 0}]]
    lappend lines "not compared, bounded by path delays or crossings: $note_ports"

    # ------------------------------------------------------------------------
    # Figures by port group and clock, worst bit
    # ------------------------------------------------------------------------
    set groups {}
    foreach key $keys {
        if {$key in $one_sided} continue
        lassign $key port clock kind
        regsub {\[\d+\]$} $port "" group
        dict lappend groups [list $group $clock $kind] $key
    }
    set labels {setup "input setup" hold "input hold" output_max "clock to output, max" output_min "clock to output, min"}
    lappend lines [format "%-4s %-4s %-16s %-8s %-21s %4s %9s %9s %9s  %s" \
        "" "" group clock figure bits flat model "largest" "at"]
    set largest 0.0
    set largest_at ""
    foreach group [lsort [dict keys $groups]] {
        set members [dict get $groups $group]
        lassign $group name clock kind
        set worst [expr {$kind eq "output_min" ? "min" : "max"}]
        set flat_values [lmap key $members {dict get $flat $key}]
        set model_values [lmap key $members {dict get $model $key}]
        set difference 0.0
        set at ""
        foreach key $members flat_value $flat_values model_value $model_values {
            set delta [expr {$model_value - $flat_value}]
            if {abs($delta) >= abs($difference)} { set difference $delta; set at [lindex $key 0] }
        }
        if {abs($difference) >= abs($largest)} { set largest $difference; set largest_at "$at $clock [dict get $labels $kind]" }
        set ok [expr {abs($difference) <= $tolerance_ns}]
        lappend lines [format "%-4s %-4s %-16s %-8s %-21s %4d %9.4f %9.4f %+9.4f  %s" \
            [expr {$ok ? "PASS" : "FAIL"}] $corner $name $clock [dict get $labels $kind] [llength $members] \
            [tcl::mathfunc::$worst {*}$flat_values] [tcl::mathfunc::$worst {*}$model_values] $difference $at]
    }
    lappend lines [format "largest difference %s: %+.4f ns (model - flat) at %s, tolerance %.2f ns" \
        $corner $largest $largest_at $tolerance_ns]

    set compared [expr {[llength $keys] - [llength $one_sided]}]
    verdict table [expr {[dict size $groups] > 0}] "[dict size $groups] groups of $compared figures compared"
    finish $lines
}
