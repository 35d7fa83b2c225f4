# ----------------------------------------------------------------------------
# handoff_sdc.tcl  Stand-alone constraints of one mode and corner
# ----------------------------------------------------------------------------
source flow/lib.tcl

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set mode    [setting HANDOFF_MODE   ""]
set corner  [setting HANDOFF_CORNER ""]
set db_file [setting HANDOFF_DB     $flow_dir/final.odb]
set handoff [setting HANDOFF_DIR    build/handoff]
set name    [setting HANDOFF_NAME   $mode]

if {$mode ni {func shift}} { error "handoff sdc: HANDOFF_MODE must be func or shift" }
if {$corner ni [dict keys $corner_files]} {
    error "handoff sdc: HANDOFF_CORNER must be one of [dict keys $corner_files]"
}
set spef_file [file rootname $db_file]_$corner.spef
foreach file [list $db_file $spef_file constraints/sld_$mode.sdc] {
    if {![file exists $file]} { error "handoff sdc: $file is missing" }
}
file mkdir $handoff
set sdc_file $handoff/sld_${name}_$corner.sdc
file delete $sdc_file

set corner_files [dict filter $corner_files key $corner]
read_kit
read_db $db_file

# The parasitics are read before the constraints, so that at_mean_arrival
# picks its reference registers from the extracted clock tree.
read_spef $spef_file

# ----------------------------------------------------------------------------
# Constraints with their driving cells
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc constraints/sld_$mode.sdc

# ----------------------------------------------------------------------------
# Resolved constraints
# ----------------------------------------------------------------------------
write_sdc -no_timestamp $sdc_file.written
set channel [open $sdc_file.written]
set written [read $channel]
close $channel
file delete $sdc_file.written

set header [list \
    "# sld_${name}_$corner.sdc  Mode $mode at corner $corner, resolved by write_sdc" \
    "#" \
    "# Written by flow/handoff_sdc.tcl from constraints/sld_$mode.sdc on [file tail $db_file]" \
    "# with clk at [get_property [get_clocks clk] period] ns (SLD_CLK_PERIOD [setting SLD_CLK_PERIOD {not set}])" \
    "# with [file tail $spef_file]. The port delays count from the clock pins of registers" \
    "# that at_mean_arrival chose at this corner, so the file serves this corner with" \
    "# sld.v and sld_$corner.spef only. write_sdc keeps no comments, so the reasons" \
    "# for the exceptions stand in sld_$mode.sdc and sld_common.sdc beside this file."]
set channel [open $sdc_file w]
puts $channel [join $header "\n"]
puts -nonewline $channel $written
close $channel
puts "handoff sdc: wrote $sdc_file"
