# ----------------------------------------------------------------------------
# reset_tree.tcl  Reset tree levels, buffers and recovery slack
# ----------------------------------------------------------------------------
source flow/lib.tcl

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set corner    [setting RESET_CORNER slow]
set db_file   [setting RESET_DB     build/flow/final.odb]
set spef_file [setting RESET_SPEF   build/flow/final_$corner.spef]

# RESET_SPEF=placement estimates the parasitics of an unrouted stage.
foreach file [list $db_file $spef_file] {
    if {$file ne "placement" && ![file exists $file]} { error "reset tree: $file is missing" }
}
set corner_files [dict filter $corner_files key $corner]
read_kit
read_db $db_file
read_timing 1
if {$spef_file eq "placement"} {
    estimate_parasitics -placement
} else {
    read_spef $spef_file
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Tree levels
# ----------------------------------------------------------------------------
proc net_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}

# Buffers between a reset pin and the first cell that is not a buffer
proc buffer_chain {iterm} {
    set chain {}
    set net [$iterm getNet]
    while 1 {
        set driver [net_driver $net]
        if {$driver eq ""} { error "reset tree: [$net getName] has no driver" }
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return [list $chain [$inst getName]] }
        lappend chain $inst
        set net [[$inst findITerm A] getNet]
    }
}

set trees   [dict create]
set buffers [dict create]
set domains [dict create]
foreach inst [$block getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    lassign [buffer_chain $pin] chain root
    dict lappend trees $root [llength $chain]
    dict set domains $root [clock_port [[$inst findITerm CLK] getNet]]
    foreach buffer $chain {
        dict set buffers $root $buffer [[$buffer getMaster] getName]
    }
}

dict for {root depths} $trees {
    if {[llength $depths] <= 8} continue
    set masters [dict create]
    if {[dict exists $buffers $root]} {
        dict for {name master} [dict get $buffers $root] { dict incr masters [string map {sg13g2_ {}} $master] }
    }
    set fanout 0
    if {[dict exists $buffers $root]} {
        foreach buffer [dict keys [dict get $buffers $root]] {
            set net [[$buffer findITerm X] getNet]
            set fanout [expr {max($fanout, [llength [$net getITerms]] - 1)}]
        }
    }
    set master_list [lmap {master count} [lsort -stride 2 -index 0 $masters] {format "%d %s" $count $master}]
    puts [format "reset tree %-8s %5d pins, buffer levels %d to %d, largest buffer fanout %d, buffers: %s" \
        [dict get $domains $root] [llength $depths] [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] $fanout \
        [join $master_list ", "]]
}

# ----------------------------------------------------------------------------
# Recovery and removal
# ----------------------------------------------------------------------------
foreach {check delay} {recovery max removal min} {
    set paths [find_timing_paths -path_group asynchronous -path_delay $delay -group_path_count 1]
    if {![llength $paths]} { error "reset tree: no $check paths at $corner" }
    set path [lindex $paths 0]
    puts [format "reset tree %s worst %s slack %.3f ns at %s" $corner $check [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
}
