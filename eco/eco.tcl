# ----------------------------------------------------------------------------
# eco.tcl  Metal-only change on spare cells
# ----------------------------------------------------------------------------
source flow/lib.tcl
source eco/wires.tcl
source eco/spare_map.tcl

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set db_file [setting ECO_DB build/flow/final.odb]
set eco_dir [setting SLD_ECO_DIR build/eco]
set thread_count [setting ECO_THREADS $thread_count]
if {[setting ECO_MAP ""] eq ""} { error "ECO_MAP names no change map" }

file mkdir $eco_dir
read_kit
read_db $db_file
set block [ord::get_db_block]

# The base is written by the same writer as the change, so that the two DEF
# files differ only where the change does.
write_def $eco_dir/base.def

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
puts "eco: $db_file, change map [eco_map_load]"
set changed_nets [eco_apply_map]

# The map as connected, for the final step and the spare list
set channel [open $eco_dir/change_map.tcl w]
puts $channel [list set eco_spare_map $eco_spare_map]
puts $channel [list set eco_moved_pins $eco_moved_pins]
close $channel

# Every spare logic cell keeps dont_touch, used or not.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] && ![regexp {_(flop|gate)_\d+$} $name] && ![$inst isDoNotTouch]} {
        error "spare $name has lost dont_touch"
    }
}

# ----------------------------------------------------------------------------
# Route of the changed nets
# ----------------------------------------------------------------------------
# The router runs in a session of its own on a DEF (it crashes on the
# database), where every other net is held as special wiring. The new wires
# come back by odb, since read_def -incremental leaves a net's wire empty.
set route_nets {}
foreach name $changed_nets {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend route_nets $name
}
set channel [open $eco_dir/route_nets.txt w]
puts $channel [join $route_nets "\n"]
close $channel
write_def $eco_dir/connected.def

set route_start [clock seconds]
set ::env(SLD_ECO_DIR) $eco_dir
if {[catch {exec openroad -no_init -exit eco/route.tcl >& $eco_dir/route.log} message]} {
    error "route session failed, see $eco_dir/route.log ($message)"
}
puts "eco: route session [expr {[clock seconds] - $route_start}] s"

set channel [open $eco_dir/route_wires.txt]
set routed [dict create]
foreach line [split [read $channel] "\n"] {
    if {$line eq ""} continue
    lassign $line name paths
    dict set routed $name $paths
    encode_paths [$block findNet $name] $paths
}
close $channel

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set unrouted {}
foreach name $route_nets {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {[llength $unrouted]} { error "nets left unrouted: $unrouted" }
set antenna_nets [check_antennas -report_file $eco_dir/antennas.rpt]

write_db $eco_dir/route.odb
write_def $eco_dir/route.def

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set units [$block getDbUnitsPerMicron]
set report [list "changed nets, length in um and vias by layer" ""]
lappend report [format "%-24s %4s %8s %8s %8s %5s %5s  %s" net pins Metal1 Metal2 Metal3 Via1 Via2 above]
foreach name $changed_nets {
    set net [$block findNet $name]
    set wire [$net getWire]
    set lengths [expr {$wire eq "NULL" ? {} : [path_lengths [wire_paths $wire]]}]
    set above {}
    dict for {layer value} $lengths {
        if {$layer in {Metal1 Metal2 Metal3 Via1 Via2}} continue
        lappend above [expr {[string match Metal* $layer] ? "$layer [format %.2f [expr {$value / double($units)}]]" : "$layer $value"}]
    }
    set above [expr {[llength $above] ? [join $above ", "] : "-"}]
    set values {}
    foreach layer {Metal1 Metal2 Metal3} {
        lappend values [format %.2f [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0) / double($units)}]]
    }
    foreach cut {Via1 Via2} {
        lappend values [expr {[dict exists $lengths $cut] ? [dict get $lengths $cut] : 0}]
    }
    lappend report [format "%-24s %4d %8s %8s %8s %5s %5s  %s" $name \
        [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] {*}$values $above]
}

# In the routing session a held net is special wiring, which the router's
# checker holds to rules of its own near a pin that a routed net shares with
# it. Such pairs are listed for the sign-off routing and DRC checks, which
# read the regular wiring. Any other violation stops the stage.
set drc_count 0
set drc_held {}
if {[file exists $eco_dir/route_drc.txt]} {
    set channel [open $eco_dir/route_drc.txt]
    set text [read $channel]
    close $channel
    foreach sources [regexp -all -inline -line {srcs:.*$} $text] {
        set names [regexp -all -inline {net:\S+} $sources]
        set routed 0
        foreach name $names {
            if {[string range $name 4 end] in $route_nets} { incr routed }
        }
        if {[llength $names] == 2 && $routed == 1} {
            lappend drc_held [string map {net: ""} $names]
        } else {
            incr drc_count
        }
    }
}
lappend report "" "detailed route violations: $drc_count, and [llength $drc_held] between a routed and a held net ($eco_dir/route_drc.txt)"
foreach pair $drc_held { lappend report "  held pair: $pair" }
lappend report "check_antennas: $antenna_nets nets violating ($eco_dir/antennas.rpt)"

set compare_failed [catch {exec $::env(PYTHON_EXE) eco/compare_def.py $eco_dir/base.def $eco_dir/route.def \
    --changed {*}$changed_nets} compare]
lappend report "" $compare
set channel [open $eco_dir/route_report.txt w]
puts $channel [join $report "\n"]
close $channel
puts [join $report "\n"]
if {$compare_failed || $drc_count || $antenna_nets} { error "eco: checks failed, see $eco_dir/route_report.txt" }
puts "eco: [llength $changed_nets] nets changed, saved in [expr {[clock seconds] - $stage_start}] s"
