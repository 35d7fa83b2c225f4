# ----------------------------------------------------------------------------
# worst_paths.tcl  Re-times chosen endpoints on the flow's files
# ----------------------------------------------------------------------------
source flow/lib.tcl

set names {WORST_PATHS_MODE WORST_PATHS_CORNER WORST_PATHS_DB WORST_PATHS_SPEF WORST_PATHS_ENDPOINTS WORST_PATHS_OUT}
foreach name $names {
    if {![info exists ::env($name)]} { error "worst paths: $name is not set" }
}
set mode          $::env(WORST_PATHS_MODE)
set corner        $::env(WORST_PATHS_CORNER)
set db_file       $::env(WORST_PATHS_DB)
set spef_file     $::env(WORST_PATHS_SPEF)
set endpoint_file $::env(WORST_PATHS_ENDPOINTS)

if {$mode ni {func shift}} { error "worst paths: mode $mode is neither func nor shift" }
if {$corner ni [dict keys $corner_files]} {
    error "worst paths: corner $corner is not one of [dict keys $corner_files]"
}
foreach file [list $db_file $spef_file $endpoint_file constraints/sld_$mode.sdc] {
    if {![file exists $file]} { error "worst paths: $file is missing" }
}

# ----------------------------------------------------------------------------
# Design, constraints and parasitics
# ----------------------------------------------------------------------------
# The sessions of the four modes and corners run side by side, so each one
# keeps to a single thread.
set thread_count 1
set corner_files [dict filter $corner_files key $corner]
read_kit
read_db $db_file

# read_timing reads the functional constraints by name. For shift, read_sdc is
# pointed at sld_shift.sdc for the length of that call.
if {$mode eq "shift"} {
    rename ::read_sdc ::worst_paths_read_sdc
    proc ::read_sdc {args} {
        ::worst_paths_read_sdc {*}[lrange $args 0 end-1] constraints/sld_shift.sdc
    }
}
set failed [catch {read_timing 1} message]
if {$mode eq "shift"} {
    rename ::read_sdc {}
    rename ::worst_paths_read_sdc ::read_sdc
}
if {$failed} { error "worst paths: $message" }

read_spef $spef_file
set_cmd_units -time ns -capacitance fF -resistance kohm

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
# Each path is taken through the startpoint that the sign-off named, so that
# it is the same path even where the two timings rank the starts differently.
set out [open $::env(WORST_PATHS_OUT) w]
set channel [open $endpoint_file]
set count 0
foreach line [split [string trimright [read $channel] \n] \n] {
    lassign [split $line \t] side kind name start
    if {$kind eq "port"} {
        set target [get_ports -quiet $name]
    } else {
        set target [get_pins -quiet $name]
    }
    if {[llength $target] != 1} { error "worst paths: endpoint $name matches [llength $target] objects" }
    set port [get_ports -quiet $start]
    if {[llength $port] == 1} {
        set from [list -from $port]
    } else {
        set pin [get_pins -quiet $start]
        if {[llength $pin] != 1} { error "worst paths: startpoint $start matches [llength $pin] objects" }
        set from [list -through $pin]
    }

    sta::redirect_string_begin
    report_checks -path_delay $side {*}$from -to $target -format full_clock_expanded \
        -fields {input_pin slew cap fanout} -digits 6
    set text [sta::redirect_string_end]
    puts $out "#### path\t$side\t$name\t$start"
    puts $out $text
    incr count
}
close $channel

# Buffers and inverters by their Liberty function
foreach cell [get_lib_cells */*] {
    if {[$cell is_buffer]} {
        puts $out "#### buffer\t[get_name $cell]"
    } elseif {[$cell is_inverter]} {
        puts $out "#### inverter\t[get_name $cell]"
    }
}
puts $out "#### end"
close $out
puts "WORST PATHS DONE $count"
