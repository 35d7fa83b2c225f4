# ----------------------------------------------------------------------------
# cell_census.tcl  Cells, buffers and units of a netlist or database
# ----------------------------------------------------------------------------
source flow/settings.tcl

foreach name {CENSUS_INPUT CENSUS_OUT} {
    if {![info exists ::env($name)]} {
        puts "Error: $name is not set"
        exit 1
    }
}
set input $::env(CENSUS_INPUT)
file delete $::env(CENSUS_OUT)
if {![file isfile $input]} {
    puts "Error: missing $input"
    exit 1
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {[file extension $input] eq ".odb"} {
    read_db $input
} else {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $macro_masters {
        read_lef $kit_srams/lef/$master.lef
    }
    read_verilog $input
    link_design sld
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "Error: $input holds no design"
    exit 1
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc inputs {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isOutputSignal] || [$net getSigType] in {POWER GROUND}} continue
        lappend nets [plain [$net getName]]
    }
    return $nets
}

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------
proc kind {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    if {[$master isBlock]} { return macro }
    if {$type eq "CORE_SPACER" || [string match *WELLTAP $type]} { return physical }
    if {$type eq "CORE_ANTENNACELL"} { return antenna }
    if {[string match sg13g2_buf_* $name]} { return buffer }
    if {[string match sg13g2_dlygate* $name]} { return delay }
    if {[string match sg13g2_inv_* $name]} { return inverter }
    if {[string match sg13g2_*lgcp* $name]} { return clock_gate }
    if {[string match sg13g2_*df* $name]} { return flop }
    if {[string match sg13g2_tie* $name]} { return tie }
    return logic
}

# The tool or step that named a cell, taken from the name
proc family {name} {
    if {[regexp {^_\d+_$} $name]} { return synthesis }
    if {[regexp {^([A-Za-z_]+?)_?\d} $name -> prefix]} { return $prefix }
    return other
}

set kinds {}
set buffer_families {}
foreach inst [$block getInsts] {
    set kind [kind $inst]
    dict incr kinds $kind
    set kind_of($inst) $kind
    if {$kind eq "buffer"} {
        dict incr buffer_families "[family [$inst getName]] [[$inst getMaster] getName]"
    }
}

set standard 0
dict for {kind count} $kinds {
    if {$kind ni {macro physical}} { incr standard $count }
}
if {$standard == 0} {
    puts "Error: $input holds no standard cells"
    exit 1
}

set out [open $::env(CENSUS_OUT) w]
puts $out "# input $input"
puts $out "standard_cells\t$standard"
set buffers [expr {[dict exists $kinds buffer] ? [dict get $kinds buffer] : 0}]
puts $out "without_buffers\t[expr {$standard - $buffers}]"
foreach kind [lsort [dict keys $kinds]] {
    puts $out "kind\t$kind\t[dict get $kinds $kind]"
}
foreach key [lsort [dict keys $buffer_families]] {
    puts $out "buffer\t[join $key \t]\t[dict get $buffer_families $key]"
}

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
# Registers, clock gates and macros keep their RTL names, which give the unit.
# A register named after a top-level net belongs to the unit that drives the
# net. Each other cell goes to the unit of the nearest register, gate, macro
# or output port that it drives, found breadth first, so the split is an
# estimate.
set top_nets {
    {^(pointer_|edge_bank_|code_bank_[01]_|trunc|truncated_)} u_memory
    {^(ptr_|code_addr|code_read|edge_read|back_bank|label_|ready_q)} u_back_end
    {^(edge_write|edge_row_|copy_take|dropped_)} u_edge_unit
    {^code_(bank|finish)} u_code_unit
    {^(ring_|penalty_|request)} u_ring
    {^acknowledge} u_settings_sync
    {^bist_} u_test_port
}

proc unit {name} {
    set name [plain $name]
    if {[regexp {^(u_[a-z_]+)\.} $name -> top]} { return $top }
    foreach {pattern unit} $::top_nets {
        if {[regexp $pattern $name]} { return $unit }
    }
    return top
}

set queue {}
set seen {}
foreach inst [$block getInsts] {
    if {$kind_of($inst) ni {flop clock_gate macro}} continue
    set name [unit [$inst getName]]
    set unit_of($inst) $name
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getName] in {CLK A_CLK A_BIST_CLK} || [$net getSigType] in {POWER GROUND CLOCK}} continue
        lappend queue [list $net $name]
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
        lappend queue [list [$bterm getNet] ports]
    }
}
for {set at 0} {$at < [llength $queue]} {incr at} {
    lassign [lindex $queue $at] net name
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    set source [driver $net]
    if {$source eq ""} continue
    set inst [$source getInst]
    if {[info exists unit_of($inst)] || $kind_of($inst) in {physical antenna}} continue
    set unit_of($inst) $name
    foreach iterm [$inst getITerms] {
        set next [$iterm getNet]
        if {$next eq "NULL" || [$iterm isOutputSignal] || [$next getSigType] in {POWER GROUND CLOCK}} continue
        if {![dict exists $seen $next]} { lappend queue [list $next $name] }
    }
}

# ----------------------------------------------------------------------------
# Buffer trees
# ----------------------------------------------------------------------------
proc bump {table_name root key} {
    upvar $table_name table
    set inner [expr {[dict exists $table $root] ? [dict get $table $root] : {}}]
    dict incr inner $key
    dict set table $root $inner
}

# The eight largest shares of a count
proc shares {counts} {
    set pairs [lsort -stride 2 -index 1 -integer -decreasing $counts]
    return [join [lmap {key count} [lrange $pairs 0 7] { string cat $key : $count }] " "]
}

set tree_size {}
set tree_pins {}
set tree_units {}
foreach inst [$block getInsts] {
    if {$kind_of($inst) ne "buffer"} continue
    set root ""
    set current $inst
    for {set depth 0} {$depth < 100} {incr depth} {
        set net [[$current findITerm A] getNet]
        if {$net eq "NULL"} { set root "unconnected"; break }
        set source [driver $net]
        if {$source eq ""} {
            set ports [lmap bterm [$net getBTerms] { $bterm getName }]
            set root "port [plain [join $ports ,]]"
            break
        }
        set current [$source getInst]
        if {$kind_of($current) ne "buffer"} {
            set root "[plain [$current getName]]/[[$source getMTerm] getName] [[$current getMaster] getName] [join [inputs $current] ,]"
            break
        }
    }
    dict incr tree_size $root
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isOutputSignal] || $kind_of($load) eq "buffer"} continue
        bump tree_pins $root [[$iterm getMTerm] getName]
        bump tree_units $root [expr {[info exists unit_of($load)] ? $unit_of($load) : "none"}]
    }
    foreach bterm [$net getBTerms] {
        bump tree_pins $root port
        bump tree_units $root ports
    }
}
dict for {root count} $tree_size {
    set pins [expr {[dict exists $tree_pins $root] ? [dict get $tree_pins $root] : {}}]
    set loads [tcl::mathop::+ 0 {*}[dict values $pins]]
    set units [expr {[dict exists $tree_units $root] ? [dict get $tree_units $root] : {}}]
    puts $out "tree\t$count\t$loads\t$root\t[shares $pins]\t[shares $units]"
}

set units {}
foreach inst [$block getInsts] {
    set kind $kind_of($inst)
    if {$kind eq "physical"} continue
    set name [expr {[info exists unit_of($inst)] ? $unit_of($inst) : "none"}]
    dict incr units "$name $kind"
}
foreach key [lsort [dict keys $units]] {
    puts $out "unit\t[join $key \t]\t[dict get $units $key]"
}
puts $out "end"
close $out
puts "CELL CENSUS DONE $standard"
