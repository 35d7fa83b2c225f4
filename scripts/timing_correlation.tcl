# ----------------------------------------------------------------------------
# timing_correlation.tcl  Flow slack against a sign-off run, worst paths
# ----------------------------------------------------------------------------
source flow/lib.tcl

set path_count 20
# Largest difference between flow and sign-off slack, ns
set tolerances {slow 0.050 fast 0.010}

proc fail {message} {
    puts "correlation: $message"
    puts "CORRELATION FAIL"
    exit 1
}

if {![info exists ::env(CORRELATION_SIGNOFF)]} { fail "CORRELATION_SIGNOFF is not set (the --out folder of a sign-off timing run)" }
set signoff_dir $::env(CORRELATION_SIGNOFF)
set stage [expr {[info exists ::env(CORRELATION_STAGE)] ? $::env(CORRELATION_STAGE) : "final"}]
set db_file $flow_dir/$stage.odb

# ----------------------------------------------------------------------------
# Sign-off run
# ----------------------------------------------------------------------------
proc read_file {path} {
    if {![file exists $path]} { fail "$path is missing" }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# The run must have timed this database at the flow's clock.
set report [read_file $signoff_dir/report.json]
set hashes [regexp -all -inline {"[^"]*\.odb": "([0-9a-f]{64})"} $report]
if {[llength $hashes] != 2} { fail "$signoff_dir/report.json names [expr {[llength $hashes] / 2}] databases, expected 1" }
if {![file exists $db_file]} { fail "$db_file is missing" }
set db_hash [lindex [exec sha256sum $db_file] 0]
if {[lindex $hashes 1] ne $db_hash} { fail "the sign-off run timed another database than $db_file" }
if {![regexp {"period_clk_ns": ([0-9.]+)} $report -> signoff_period]} { fail "report.json has no period_clk_ns" }

proc corner_folder {corner} {
    global signoff_dir
    set found [glob -nocomplain -type d $signoff_dir/timing/func/${corner}_*]
    if {[llength $found] != 1} { fail "$signoff_dir/timing/func holds [llength $found] folders of corner $corner" }
    return [lindex $found 0]
}

# {slack check endpoint startpoint}, the worst per endpoint and check, worst first
proc signoff_endpoints {corner side} {
    set text [read_file [corner_folder $corner]/sta.tsv]
    if {![regexp -line {^end$} $text]} { fail "[corner_folder $corner]/sta.tsv is incomplete" }
    set worst {}
    foreach line [split $text \n] {
        set fields [split $line \t]
        if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $side} continue
        lassign $fields - - check - slack endpoint startpoint
        if {![string is double -strict $slack]} { fail "sta.tsv: cannot read '$line'" }
        set key [list $endpoint $check]
        if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $slack $check $endpoint $startpoint]
        }
    }
    return [lsort -real -index 0 [dict values $worst]]
}

# ----------------------------------------------------------------------------
# Flow session
# ----------------------------------------------------------------------------
foreach corner {slow fast} {
    if {![file exists $flow_dir/${stage}_$corner.spef]} { fail "$flow_dir/${stage}_$corner.spef is missing" }
}
open_stage $stage
read_routed_timing $stage
set_cmd_units -time ns -capacitance fF -resistance kohm

set flow_period [get_property [get_clocks clk] period]
if {abs($flow_period - $signoff_period) > 1e-4} {
    fail "the flow times clk at $flow_period ns and the sign-off run at $signoff_period ns"
}

# Every driver with a load carries extracted parasitics. The outputs of the
# spare cells drive nets with no load and no wire.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "cannot read report_parasitic_annotation"
}
set bare {}
foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { fail "report_parasitic_annotation names $name, which is no pin" }
    set net [get_nets -of_objects $pin]
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend bare $name
    }
}
if {[llength $bare]} { fail "[llength $bare] loaded drivers have no parasitics, such as [lindex $bare 0]" }

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
proc flow_slack {corner side check endpoint} {
    set pin [sta::find_pin $endpoint]
    if {$pin eq "NULL" || $pin eq ""} { fail "the flow has no pin $endpoint" }
    set worst ""
    foreach path [sta::find_timing_paths -to $pin -path_delay $side -scenes $corner -group_path_count 10] {
        if {[$path check_role] ne $check} continue
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { fail "the flow times no $check check at $endpoint" }
    return $worst
}

set failed 0
foreach {corner side title} {slow max setup fast min hold} {
    set limit [dict get $tolerances $corner]
    puts ""
    puts "$title at $corner: the $path_count worst endpoints of the sign-off run"
    puts [format "%4s  %9s  %9s  %9s  %s" rank sign-off flow diff endpoint]
    set rank 0
    set differences {}
    set rows [signoff_endpoints $corner $side]
    foreach row [lrange $rows 0 $path_count-1] {
        lassign $row signoff check endpoint startpoint
        set flow [flow_slack $corner $side $check $endpoint]
        set difference [expr {$flow - $signoff}]
        lappend differences $difference
        puts [format "%4d  %+9.3f  %+9.3f  %+9.4f  %s (from %s)" [incr rank] $signoff $flow $difference $endpoint $startpoint]
    }
    if {$rank < $path_count} { fail "the sign-off run holds $rank $title endpoints at $corner" }

    set largest [tcl::mathfunc::max {*}[lmap value $differences { expr {abs($value)} }]]
    set mean [expr {[tcl::mathop::+ {*}$differences] / $rank}]
    set verdict [expr {$largest <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { set failed 1 }
    puts [format "%s %s: flow - sign-off mean %+.4f ns, largest %.4f ns, limit %.3f ns: %s" \
        $title $corner $mean $largest $limit $verdict]

    # The flow also times scan_en, which sign-off holds at 0 in this mode.
    set own [lindex [sta::find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] 0]
    puts [format "%s %s: the flow's own worst %+.3f ns at %s, the sign-off run's %+.3f ns" $title $corner \
        [sta::time_sta_ui [$own slack]] [get_full_name [$own pin]] [lindex $rows 0 0]]
}

puts ""
puts [format "database %s (SHA-256 %s), clk %.3f ns, sign-off run %s" \
    $db_file [string range $db_hash 0 11] $flow_period $signoff_dir]
puts [expr {$failed ? "CORRELATION FAIL" : "CORRELATION PASS"}]
exit $failed
