# ----------------------------------------------------------------------------
# extract.tcl  Parasitics of a routed stage at each corner
# ----------------------------------------------------------------------------
# Extraction drops the router's patches from the database in memory, so it runs
# in a session of its own that writes only the SPEF files. The kit's rules are
# nominal, so the slow and fast files scale every capacitance by the factors
# that sign-off uses for maximum and minimum RC.
source flow/lib.tcl

set stage $::env(SLD_STAGE)
set spef_dir [expr {[info exists ::env(SLD_SPEF_DIR)] ? $::env(SLD_SPEF_DIR) : $flow_dir}]
open_stage $stage
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules

# The writer stamps the wall-clock time into the header. A fixed date keeps
# the file the same from one build of the same commit to the next.
proc write_dated_spef {file} {
    write_spef $file
    set channel [open $file r]
    set text [read $channel]
    close $channel
    if {![regsub -line {^\*DATE ".*"$} $text {*DATE "not recorded"} text]} {
        error "$file has no *DATE line"
    }
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
}

write_dated_spef $spef_dir/$stage.spef

# Each adjust_rc scales the extracted values, not those of the call before.
set capacitance_factors {slow 1.12 fast 0.88}
foreach {corner factor} $capacitance_factors {
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_dated_spef $spef_dir/${stage}_$corner.spef
}
puts "extract: $stage parasitics written at nominal, [dict keys $capacitance_factors]"
