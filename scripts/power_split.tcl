# ----------------------------------------------------------------------------
# power_split.tcl  Sign-off power split by unit, class and clock
# ----------------------------------------------------------------------------

# Inputs
foreach name {POWER_DIR POWER_SPLIT_OUT} {
    if {![info exists ::env($name)]} { error "power split: $name is not set" }
}
set signoff_dir $::env(POWER_DIR)
set out_dir     $::env(POWER_SPLIT_OUT)

set power_script   $signoff_dir/power/power.tcl
set instance_table $signoff_dir/power/instances.tsv
set report_file    $signoff_dir/report.json
foreach file [list $power_script $instance_table $report_file] {
    if {![file isfile $file]} { error "power split: $file is missing" }
}

proc plain {name} { return [string map {\\ {}} $name] }

# ----------------------------------------------------------------------------
# Design, parasitics and activity as the sign-off loaded them
# ----------------------------------------------------------------------------
# The sign-off's power script names its files in variables of its own
# namespace. A safe interpreter reads them without running the rest.
set channel [open $power_script]
set script_text [read $channel]
close $channel
set reader [interp create -safe]
$reader eval {namespace eval ::so {}}
foreach line [split $script_text \n] {
    if {[regexp {^set ::so::(libs|odb|spef|annotate) } $line]} { $reader eval $line }
}
foreach key {libs odb spef annotate} {
    if {![$reader eval [list info exists ::so::$key]] || [$reader eval [list set ::so::$key]] eq ""} {
        error "power split: $power_script names no $key"
    }
}
set libraries     [$reader eval {set ::so::libs}]
set db_file       [$reader eval {set ::so::odb}]
set spef_file     [$reader eval {set ::so::spef}]
set activity_file [$reader eval {set ::so::annotate}]
interp delete $reader
foreach file [list {*}$libraries $db_file $spef_file $activity_file] {
    if {![file isfile $file]} { error "power split: $file is missing" }
}

foreach library $libraries { read_liberty $library }
read_db $db_file
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef_file] 1]
read_spef $spef_file
sta::set_path_divider /
# The activity file keeps its figures in an array of that namespace.
namespace eval ::so {}
source $activity_file

# ----------------------------------------------------------------------------
# Sign-off figures and instance power
# ----------------------------------------------------------------------------
set channel [open $report_file]
set report_text [read $channel]
close $channel
if {![regexp {"figures":\s*\{([^\}]*)\}} $report_text -> figure_text]} {
    error "power split: $report_file holds no figures"
}
foreach key {power_mw clock_power_mw} {
    if {![regexp "\"$key\":\\s*(\[-+0-9.eE\]+)" $figure_text -> value]} {
        error "power split: $report_file gives no $key"
    }
    set reported($key) $value
}

# Power of each instance
set channel [open $instance_table]
if {[gets $channel] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "power split: $instance_table:1: unexpected header"
}
set line_number 1
while {[gets $channel line] >= 0} {
    incr line_number
    set fields [split $line \t]
    if {[llength $fields] != 6} { error "power split: $instance_table:$line_number: unparsed line" }
    lassign $fields name cell internal switching leakage total
    foreach value [list $internal $switching $leakage $total] {
        if {![string is double -strict $value]} { error "power split: $instance_table:$line_number: unparsed line" }
    }
    if {[info exists power($name)]} { error "power split: $instance_table:$line_number: $name listed twice" }
    set power($name) [list $internal $switching $leakage $total]
    set listed_master($name) $cell
}
close $channel
if {[array size power] == 0} { error "power split: $instance_table lists no instance" }

# ----------------------------------------------------------------------------
# Cell classes and connections
# ----------------------------------------------------------------------------
proc kind {master} {
    set name [$master getName]
    set type [$master getType]
    if {[$master isBlock]} { return macro }
    if {$type in {CORE_SPACER CORE_ANTENNACELL} || [string match *WELLTAP $type]} { return physical }
    switch -glob $name {
        sg13g2_fill*    { return physical }
        sg13g2_*lgcp*   { return gate }
        sg13g2_*df*     { return flop }
        sg13g2_dlygate* { return delay }
        sg13g2_buf_*    -
        sg13g2_inv_*    { return buffer }
        sg13g2_tie*     { return tie }
        default         { return logic }
    }
}

set block [ord::get_db_block]
set instances {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {![info exists power($name)]} { error "power split: $name of the database is not in $instance_table" }
    set kind($name)   [kind [$inst getMaster]]
    set master($name) [[$inst getMaster] getName]
    set handle($name) $inst
    if {$master($name) ne $listed_master($name)} {
        error "power split: $name is $master($name) in the database and $listed_master($name) in $instance_table"
    }
    lappend instances $name
}
if {[llength $instances] != [array size power]} {
    error "power split: $instance_table lists [array size power] instances, the database holds [llength $instances]"
}

# Loads and drivers by instance name
foreach name $instances {
    set loads($name)   {}
    set drivers($name) {}
    if {$kind($name) eq "physical"} continue
    foreach iterm [$handle($name) getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set output [$iterm isOutputSignal]
        foreach other [$net getITerms] {
            set other_name [plain [[$other getInst] getName]]
            if {$other_name eq $name || $kind($other_name) eq "physical"} continue
            if {$output && ![$other isOutputSignal]} { lappend loads($name) $other_name }
            if {!$output && [$other isOutputSignal]} { lappend drivers($name) $other_name }
        }
    }
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Level 1 is the buffer at the port, and a clock gate takes a level.
proc walk_clock {net root level parent gate} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [plain [$inst getName]]
        set pin [[$iterm getMTerm] getName]
        switch $::kind($name) {
            buffer - gate {
                if {$pin ni {A CLK}} { error "power split: clock net [$net getName] reaches $name/$pin" }
                set ::clock_root($name)   $root
                set ::clock_level($name)  $level
                set ::clock_parent($name) $parent
                set ::gate_above($name)   $gate
                lappend ::children($parent) $name
                set next [output_net $inst]
                if {$next ne "NULL"} {
                    walk_clock $next $root [expr {$level + 1}] $name [expr {$::kind($name) eq "gate" ? $name : $gate}]
                }
            }
            flop - macro {
                if {$pin ni {CLK A_CLK A_BIST_CLK}} { error "power split: clock net [$net getName] reaches $name/$pin" }
                if {[info exists ::sink_root($name)]} continue
                set ::sink_root($name)  $root
                set ::gate_above($name) $gate
                set ::drives_sinks($parent) 1
                lappend ::children($parent) $name
            }
            physical {}
            default { error "power split: clock net [$net getName] reaches $name/$pin" }
        }
    }
}

# Trees from the clock ports
set clock_ports {clk ring_clk}
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "power split: no clock port $port" }
    walk_clock [$bterm getNet] $port 1 "" ""
}

# Every flop on a traced clock
foreach name $instances {
    if {$kind($name) eq "flop" && ![info exists sink_root($name)]} {
        error "power split: the clock pin of $name is not reached from $clock_ports"
    }
}

# ----------------------------------------------------------------------------
# Units of registers, gates and macros
# ----------------------------------------------------------------------------
set unit_names {
    edge      "edge unit"
    code      "code unit"
    memory    "memory and banks"
    column    "column array"
    broadcast "broadcast"
    argmin    "argmin"
    traceback "traceback"
    control   "back-end control and label output"
    ring      "ring and settings"
    test      "test port"
    reset     "reset synchronizers"
    trunk     "clock root and trunk"
    none      "unattributed"
}
set units [dict keys $unit_names]

set unit_patterns {
    u_edge_unit.*            edge
    u_code_unit.*            code
    u_memory.*               memory
    u_back_end.gen_column*   column
    u_back_end.costs*        column
    u_back_end.u_broadcast.* broadcast
    u_back_end.u_argmin.*    argmin
    u_back_end.u_traceback.* traceback
    u_back_end.*             control
    u_ring.*                 ring
    u_settings_sync.*        ring
    u_test_port.*            test
    u_core_reset*            reset
    u_ring_reset*            reset
}

# Registers at the top level carry the name of the output of the unit that
# holds them (rtl/sld.sv).
set top_registers {
    edge    {copy_take status_clear dropped_flag edge_row_start edge_row_end edge_row_bank edge_row_number
             edge_row_copy edge_write edge_write_address edge_write_data}
    code    {code_bank front_request front_write front_address front_write_data window_write window_address
             window_data code_finish code_finish_stripes}
    memory  {truncated_flag front_grant front_read_data row_valid row_bank row_number row_stripes row_copy
             trunc_valid trunc_row trunc_copy trunc_current code_rdata edge_rdata ptr_rdata edge_bank_0_data
             edge_bank_1_data code_bank_0_data code_bank_1_data pointer_west_data pointer_east_data}
    control {label_data label_valid ready_q row_take row_done back_bank code_read code_addr edge_read edge_addr
             code_read_valid edge_read_valid ptr_write ptr_read ptr_addr ptr_wdata copy_done}
    ring    {ring_so request ring_clear_status ring_threshold ring_width_low ring_width_high ring_margin
             penalty_same penalty_skip1 penalty_skip2 unresolved_limit windows copy_pending copy_abort
             acknowledge}
    test    {bist_dout test_block bist_enable bist_memory_enable bist_write_enable bist_read_enable bist_address
             bist_write_data}
}
# Unit of each register, gate and macro
dict for {owner nets} $top_registers {
    foreach net $nets { set top_unit($net) $owner }
}

proc named_unit {name} {
    foreach {pattern unit} $::unit_patterns {
        if {[string match $pattern $name]} { return $unit }
    }
    regsub {(\[\d+\])*_reg$} $name {} net
    if {[info exists ::top_unit($net)]} { return $::top_unit($net) }
    return ""
}

set unnamed {}
foreach name $instances {
    if {$kind($name) ni {flop gate macro}} continue
    set endpoint($name) 1
    set unit($name) [named_unit $name]
    if {$unit($name) eq ""} { lappend unnamed $name }
}

# ----------------------------------------------------------------------------
# Units of the other cells
# ----------------------------------------------------------------------------
# A cell goes to the unit that holds most of the registers, gates and macros
# of its fan-out cone, or of its fan-in cone when the fan-out reaches none.
# A tie goes to the unit that comes first in the list.
proc cone {name direction} {
    if {[info exists ::cone($direction,$name)]} { return $::cone($direction,$name) }
    set ::cone($direction,$name) {}
    set reached {}
    foreach other [set ::${direction}($name)] {
        if {[info exists ::endpoint($other)]} {
            dict set reached $other 1
        } elseif {$::kind($other) in {logic buffer delay tie} && ![info exists ::clock_root($other)]} {
            set reached [dict merge $reached [cone $other $direction]]
        }
    }
    set ::cone($direction,$name) $reached
    return $reached
}

proc majority {counts} {
    set best none
    set best_count 0
    foreach unit $::units {
        if {[dict exists $counts $unit] && [dict get $counts $unit] > $best_count} {
            set best $unit
            set best_count [dict get $counts $unit]
        }
    }
    return $best
}

proc cone_unit {name} {
    foreach direction {loads drivers} {
        set counts {}
        foreach other [dict keys [cone $name $direction]] {
            if {$::unit($other) ne ""} { dict incr counts $::unit($other) }
        }
        if {[dict size $counts]} { return [majority $counts] }
    }
    return none
}

# Cone units
foreach name $unnamed { set unit($name) [cone_unit $name] }
foreach name $instances {
    if {$kind($name) in {logic buffer delay tie} && ![info exists clock_root($name)]} {
        set unit($name) [cone_unit $name]
    }
}
array unset cone

# A clock gate goes to the unit of most of the registers below it, and each
# cell below a gate to the unit of that gate. A free-running buffer that
# drives registers goes to the unit of most of them. One above other buffers
# goes to a unit only if that unit holds nine tenths of the registers below,
# else to the trunk. Dummy loads follow the cell that drives them.
proc sinks_below {name} {
    if {[info exists ::below($name)]} { return $::below($name) }
    set counts {}
    if {[info exists ::children($name)]} {
        foreach child $::children($name) {
            if {[info exists ::clock_root($child)]} {
                dict for {unit count} [sinks_below $child] { dict incr counts $unit $count }
            } else {
                dict incr counts $::unit($child)
            }
        }
    }
    set ::below($name) $counts
    return $counts
}

proc clock_unit {name} {
    if {[info exists ::clock_unit($name)]} { return $::clock_unit($name) }
    set counts [sinks_below $name]
    set sinks [tcl::mathop::+ 0 {*}[dict values $counts]]
    if {$::clock_root($name) eq "ring_clk"} {
        set best ring
    } elseif {$::gate_above($name) ne ""} {
        set best [clock_unit $::gate_above($name)]
    } elseif {$sinks == 0} {
        set best [expr {$::clock_parent($name) eq "" ? "trunk" : [clock_unit $::clock_parent($name)]}]
    } else {
        set best [majority $counts]
        set leaf [expr {$::kind($name) eq "gate" || [info exists ::drives_sinks($name)]}]
        if {!$leaf && [dict get $counts $best] < 0.9 * $sinks} { set best trunk }
    }
    set ::clock_unit($name) $best
    return $best
}

# Clock cell units
foreach name [array names clock_root] { set unit($name) [clock_unit $name] }

# ----------------------------------------------------------------------------
# Sums and table output
# ----------------------------------------------------------------------------
# Cell count, internal, switching, leakage and total watts
proc add {key name} {
    if {![info exists ::sums($key)]} { set ::sums($key) {0 0.0 0.0 0.0 0.0} }
    set ::sums($key) [lmap sum $::sums($key) value [list 1 {*}$::power($name)] { expr {$sum + $value} }]
}

proc sum {key field} {
    if {![info exists ::sums($key)]} { return 0 }
    return [lindex $::sums($key) [lsearch {count internal switching leakage total} $field]]
}

proc total_of {keys} {
    set totals {0 0.0 0.0 0.0 0.0}
    foreach key $keys {
        if {[info exists ::sums($key)]} { set totals [lmap sum $totals value $::sums($key) { expr {$sum + $value} }] }
    }
    return $totals
}

proc mw {watts} { return [format %.3f [expr {round($watts * 1e6) / 1e3}]] }
proc share {watts} { return [format %.1f [expr {100.0 * $watts * 1e3 / $::reported(power_mw)}]] }

proc listing {counts} {
    set pairs [lsort -stride 2 -index 1 -integer -decreasing $counts]
    return [join [lmap {name count} $pairs { string cat $count " " $name }] ", "]
}

# Printed and written tables
file mkdir $out_dir
set rst [open $out_dir/power_split.rst w]

proc output {text} {
    puts $text
    puts $::rst $text
}

# Numbers are right-aligned and text left-aligned. The first column is
# always left-aligned, because reStructuredText reads a row whose first
# column is blank as part of the row above.
proc write_table {csv_name introduction columns rows} {
    set widths [lmap column $columns { string length $column }]
    foreach row $rows {
        set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
    }
    set formats {%-}
    for {set index 1} {$index < [llength $columns]} {incr index} {
        set cells [lmap row $rows { lindex $row $index }]
        lappend formats [expr {[lsearch -not -regexp $cells {^(-?[0-9.]+)?$}] < 0 ? "%" : "%-"}]
    }
    set rule [join [lmap width $widths { string repeat = $width }] " "]
    output $introduction
    output ""
    output $rule
    foreach row [list $columns {*}$rows] {
        output [string trimright [join [lmap cell $row width $widths format $formats { format $format${width}s $cell }]]]
        if {$row eq $columns} { output $rule }
    }
    output $rule
    output ""
    set channel [open $::out_dir/$csv_name w]
    foreach row [list $columns {*}$rows] {
        puts $channel [join [lmap cell $row {
            if {[regexp {[,"]} $cell]} { string cat \" [string map {\" \"\"} $cell] \" } else { set cell }
        }] ,]
    }
    close $channel
}

proc reconcile {table watts} {
    set difference [expr {round(($watts * 1e3 - $::reported(power_mw)) * 1e4) / 1e4}]
    output [format "Reconciliation by %s: total %.4f mW, power_mw of the sign-off %.4f mW, difference %+.4f mW." \
        $table [expr {$watts * 1e3}] $::reported(power_mw) $difference]
    output ""
    if {abs($difference) > 0.001} { error "power split: the table by $table does not add up to power_mw" }
}

output "Power split of $signoff_dir, [format %.3f $reported(power_mw)] mW on the workload."
output ""

# ----------------------------------------------------------------------------
# By unit
# ----------------------------------------------------------------------------
foreach name $instances {
    switch $kind($name) {
        physical { set part physical }
        flop     { set part registers }
        macro    { set part macros }
        default  { set part [expr {[info exists clock_root($name)] ? "clock" : "other"}] }
    }
    set row [expr {$part eq "physical" ? "physical" : $unit($name)}]
    add unit,$row $name
    add unit,$row,$part $name
}

# Rows by unit
set rows {}
foreach row [list {*}$units physical] {
    set label [expr {$row eq "physical" ? "fillers, taps, antenna diodes" : [dict get $unit_names $row]}]
    lappend rows [list $label [sum unit,$row count] [sum unit,$row,registers count] \
        {*}[lmap part {clock registers other macros} { mw [sum unit,$row,$part total] }] \
        [mw [sum unit,$row total]] [share [sum unit,$row total]]]
}
set flops [lindex [total_of [lmap row $units { string cat unit,$row,registers }]] 0]
lassign [total_of [lmap row [list {*}$units physical] { string cat unit,$row }]] count - - - total
lappend rows [list total $count $flops "" "" "" "" [mw $total] [share $total]]
write_table by_unit.csv \
    "The power of each unit splits into its clock cells, registers, other cells and macros. Other cells go to the unit of most of the registers that they feed, clock cells to that of the registers below them." \
    {Unit Cells Flops "Clock mW" "Registers mW" "Other mW" "Macros mW" "Total mW" "Share %"} $rows
reconcile unit $total
if {[llength $unnamed]} {
    output "[llength $unnamed] top-level registers outside the table of names went by their fan-out cone."
    output ""
}
# Clock cells against the sign-off's clock group
set clock_total [lindex [total_of [lmap row $units { string cat unit,$row,clock }]] 4]
output [format "The clock cells sum to %.3f mW, against clock_power_mw %.3f mW of the sign-off." \
    [expr {$clock_total * 1e3}] $reported(clock_power_mw)]
output ""

# ----------------------------------------------------------------------------
# By cell class
# ----------------------------------------------------------------------------
foreach name $instances {
    switch $kind($name) {
        buffer {
            if {[info exists clock_root($name)]} {
                set row "clock buffers $master($name)"
                dict incr families($row) [regsub {_?\d.*$} $name {}]
            } else {
                set row "buffers and inverters off the clock trees"
            }
        }
        gate     { set row "clock gates $master($name)" }
        flop     {
            if {$gate_above($name) ne ""} {
                set row "flip-flops behind a clock gate"
            } else {
                set row "flip-flops free-running on $sink_root($name)"
            }
        }
        logic    { set row "logic cells" }
        delay    { set row "hold and delay cells" }
        tie      { set row "tie cells" }
        macro    { set row macros }
        physical { set row "fillers, taps, antenna diodes" }
    }
    add class,$row $name
}

# Clock buffers by power, then fixed classes
set clock_buffers [lsort -real -decreasing -index 0 [lmap key [array names sums -glob {class,clock buffers *}] {
    list [sum $key total] [string range $key 6 end]
}]]
set classes [lmap pair $clock_buffers { lindex $pair 1 }]
lappend classes {*}[lsort [lmap key [array names sums -glob {class,clock gates *}] { string range $key 6 end }]]
lappend classes "flip-flops behind a clock gate" "flip-flops free-running on clk" \
    "flip-flops free-running on ring_clk" "logic cells" "buffers and inverters off the clock trees" \
    "hold and delay cells" "tie cells" macros "fillers, taps, antenna diodes"
set rows {}
foreach row $classes {
    set names [expr {[info exists families($row)] ? [listing $families($row)] : ""}]
    lappend rows [list $row [sum class,$row count] \
        {*}[lmap field {internal switching leakage total} { mw [sum class,$row $field] }] \
        [share [sum class,$row total]] $names]
}
lassign [total_of [lmap row $classes { string cat class,$row }]] count internal switching leakage total
lappend rows [list total $count [mw $internal] [mw $switching] [mw $leakage] [mw $total] [share $total] ""]
write_table by_class.csv \
    "The power of each cell class splits into internal, switching and leakage power. Clock buffers are listed by the names that their builder gave them." \
    {Class Cells "Internal mW" "Switching mW" "Leakage mW" "Total mW" "Share %" Names} $rows
reconcile "cell class" $total

# ----------------------------------------------------------------------------
# Levels of the clk tree
# ----------------------------------------------------------------------------
# Routed length, summed over the centre lines of the wire segments
proc routed_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    set length 0
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {![$shape isVia]} { set length [expr {$length + abs([$shape getDX] - [$shape getDY])}] }
        }
    }
    return [expr {double($length) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Power, wire and load by level
set scene [sta::cmd_scene]
foreach name $instances {
    if {![info exists clock_root($name)]} {
        add level,rest $name
        continue
    }
    set row [expr {$clock_root($name) eq "clk" ? $clock_level($name) : "ring_clk"}]
    add level,$row $name
    dict incr level_masters($row) [string map {sg13g2_ {}} $master($name)]
    if {![info exists level_wire($row)]} {
        set level_wire($row) 0.0
        set level_load($row) 0.0
    }
    set net [output_net $handle($name)]
    if {$net eq "NULL"} continue
    set level_wire($row) [expr {$level_wire($row) + [routed_length $net]}]
    set level_load($row) [expr {$level_load($row) + [[get_nets [$net getName]] capacitance $scene max] * 1e12}]
}

# Rows by level
set levels [lsort -integer [lmap key [array names sums -regexp {^level,\d+$}] { string range $key 6 end }]]
lappend levels ring_clk rest
set rows {}
foreach row $levels {
    set figures [list [mw [sum level,$row internal]] [mw [sum level,$row switching]] [mw [sum level,$row total]] \
        [share [sum level,$row total]]]
    if {$row eq "rest"} {
        lappend rows [list "rest of the design" [sum level,$row count] "" {*}$figures "" ""]
    } else {
        set label [expr {$row eq "ring_clk" ? "ring_clk tree" : $row}]
        lappend rows [list $label [sum level,$row count] [listing $level_masters($row)] {*}$figures \
            [format %.0f $level_wire($row)] [format %.3f $level_load($row)]]
    }
}
lassign [total_of [lmap row $levels { string cat level,$row }]] count internal switching leakage total
lappend rows [list total $count "" [mw $internal] [mw $switching] [mw $total] [share $total] "" ""]
write_table clk_levels.csv \
    "The clk tree splits by level, where level 1 is the buffer at the clk port and each buffer or clock gate adds one. The wire and load are those of the nets that the level drives." \
    {Level Cells Masters "Internal mW" "Switching mW" "Total mW" "Share %" "Wire um" "Load pF"} $rows
reconcile "clk tree level" $total

# ----------------------------------------------------------------------------
# Clock gate groups
# ----------------------------------------------------------------------------
# Group names by instance pattern
set group_names {
    u_back_end.gen_column[*].u_column.u_gate_column   "column"
    u_back_end.gen_column[*].u_column.u_gate_settings "column settings"
    u_back_end.u_broadcast.u_gate_central             "broadcast central"
    u_back_end.u_broadcast.gen_group[*].u_gate_group  "broadcast groups"
    u_back_end.u_argmin.u_gate_argmin                 "argmin"
    u_back_end.u_traceback.u_gate_traceback           "traceback"
    u_back_end.u_gate_control                         "back-end control"
    u_back_end.u_gate_port                            "back-end port"
    u_back_end.u_gate_pointer                         "pointer write"
    u_back_end.u_gate_output                          "label output"
    u_back_end.u_gate_settings                        "back-end settings"
    u_memory.g_bank_port[*].u_read_gate               "bank read"
    u_memory.g_bank_port[*].u_edge_read_gate          "edge bank read"
    u_memory.g_bank_port[*].u_code_read_gate          "code bank read"
    u_memory.u_pointer_read_gate                      "pointer read"
}

proc group {gate} {
    set key [regsub {\.u_cell$} [regsub -all {\[\d+\]} $gate {[*]}] {}]
    return [expr {[dict exists $::group_names $key] ? [dict get $::group_names $key] : $key}]
}

# Toggle density of a gate pin in the workload's activity
proc density {pin_name} {
    lassign [get_property [get_pins $pin_name] activity] density duty origin
    if {$origin ni {user vcd saif}} { error "power split: the activity of $pin_name is $origin, not the workload's" }
    return $density
}

# Gates, cells below them and flops by group
set groups {}
foreach name $instances {
    set part [expr {$kind($name) eq "flop" ? "flops" : "below"}]
    if {$kind($name) eq "gate"} {
        set row [group $name]
        if {$row ni $groups} { lappend groups $row }
        add gate,$row $name
        set clock_density [density [$handle($name) getName]/CLK]
        if {$clock_density <= 0} { error "power split: $name/CLK does not toggle in $activity_file" }
        lappend open($row) [expr {100.0 * [density [$handle($name) getName]/GCLK] / $clock_density}]
    } elseif {[info exists gate_above($name)] && $gate_above($name) ne ""} {
        add $part,[group $gate_above($name)] $name
    } else {
        add $part,free $name
    }
}

# Rows by group
set rows {}
foreach row $groups {
    set fractions [lsort -real $open($row)]
    set mean [expr {[tcl::mathop::+ {*}$fractions] / [llength $fractions]}]
    set watts [lindex [total_of [list gate,$row below,$row flops,$row]] 4]
    lappend rows [list $row [sum gate,$row count] [sum flops,$row count] \
        {*}[lmap fraction [list $mean [lindex $fractions 0] [lindex $fractions end]] { format %.3f $fraction }] \
        [mw [sum gate,$row total]] [mw [sum below,$row total]] [mw [sum flops,$row total]] [mw $watts] [share $watts]]
}
set watts [lindex [total_of {below,free flops,free}] 4]
lappend rows [list "not behind a clock gate" "" [sum flops,free count] "" "" "" "" "" [mw [sum flops,free total]] \
    [mw $watts] [share $watts]]
set gate_keys  [lmap row $groups { string cat gate,$row }]
set below_keys [lmap row [list {*}$groups free] { string cat below,$row }]
set flop_keys  [lmap row [list {*}$groups free] { string cat flops,$row }]
set gates [lindex [total_of $gate_keys] 0]
set flops [lindex [total_of $flop_keys] 0]
set total [lindex [total_of [concat $gate_keys $below_keys $flop_keys]] 4]
lappend rows [list total $gates $flops "" "" "" "" "" "" [mw $total] [share $total]]
write_table clock_gates.csv \
    "Each group of clock gates is open in a share of the clk edges, the toggle density of GCLK over that of CLK, given as the mean over its gates and at its least and most open gate. Its power covers the gates, the clock cells below them and the flip-flops that they clock. Everything else is not behind a clock gate." \
    {Group Gates Flops "Open %" "Least %" "Most %" "Gates mW" "Below mW" "Flops mW" "Total mW" "Share %"} $rows
reconcile "clock gate group" $total

close $rst
puts "power split: tables and CSV files written to $out_dir"
