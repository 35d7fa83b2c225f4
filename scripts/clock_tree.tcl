# ----------------------------------------------------------------------------
# clock_tree.tcl  Clock pin arrivals of clk with their tree stages
# ----------------------------------------------------------------------------
source flow/lib.tcl

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set db_file   [setting TREE_DB   build/flow/final.odb]
set spef_file [setting TREE_SPEF build/flow/final_slow.spef]
set out_file  [setting TREE_OUT  build/clock_tree/arrivals_slow.tsv]

# TREE_SPEF=placement estimates the parasitics of an unrouted stage.
foreach file [list $db_file $spef_file] {
    if {$file ne "placement" && ![file exists $file]} { error "clock tree: $file is missing" }
}
set corner_files [dict filter $corner_files key slow]
read_kit
read_db $db_file
read_timing 1
if {$spef_file eq "placement"} {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
} else {
    read_spef $spef_file
}
set_propagated_clock [all_clocks]

# Each stage is a cell between the clock port and the pin, with its output arrival
proc stages {iterm} {
    set chain {}
    set net [$iterm getNet]
    while {![llength [$net getBTerms]]} {
        set source ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set source $candidate }
        }
        if {$source eq ""} { error "clock tree: [$net getName] has no driver" }
        set inst [$source getInst]
        lassign [$inst getLocation] x y
        lappend chain [format "%s:%s:%.4f:%.0f:%.0f" [$inst getName] [[$inst getMaster] getName] \
            [get_property [get_pins [$inst getName]/[[$source getMTerm] getName]] arrival_max_rise] \
            [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        set input [$inst findITerm A]
        if {$input eq "NULL"} { set input [$inst findITerm CLK] }
        set net [$input getNet]
    }
    return [lreverse $chain]
}

file mkdir [file dirname $out_file]
set out [open $out_file w]
set count 0
foreach pin [all_registers -clock clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    puts $out [format "%s\t%.4f\t%.0f\t%.0f\t%s" [get_full_name $pin] [get_property $pin arrival_max_rise] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}] [join [stages $iterm] " "]]
    incr count
}
close $out
if {$count == 0} { error "clock tree: no clock pins of clk" }
puts "clock tree: $count clock pins of clk written to $out_file"
