# ----------------------------------------------------------------------------
# handoff.tcl  Abstract, timing model, netlists and constraints of sld
# ----------------------------------------------------------------------------
source flow/lib.tcl

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set corner     [setting HANDOFF_CORNER ""]
set db_file    [setting HANDOFF_DB     $flow_dir/final.odb]
set handoff    [setting HANDOFF_DIR    build/handoff]

if {$corner ni [dict keys $corner_files]} {
    error "handoff: HANDOFF_CORNER must be one of [dict keys $corner_files]"
}
if {![file exists $db_file]} { error "handoff: $db_file is missing" }
file mkdir $handoff

# Only this corner is loaded, so that the timing model holds its delays alone.
set corner_files [dict filter $corner_files key $corner]
read_kit
read_db $db_file

# ----------------------------------------------------------------------------
# Constraints of mode func
# ----------------------------------------------------------------------------
# The driving cells are left out while the constraints are read, because
# write_timing_model counts the clock port's driver into every arc and the
# integrator's timer adds its own driver again.
set ::clock_tree_built 1
rename ::set_driving_cell ::handoff_set_driving_cell
proc ::set_driving_cell {args} {}
set failed [catch {read_sdc constraints/sld_func.sdc} message]
rename ::set_driving_cell {}
rename ::handoff_set_driving_cell ::set_driving_cell
if {$failed} { error $message }

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The corner's own extraction is preferred. The flow's single nominal
# extraction serves both corners otherwise.
set base [file rootname $db_file]
set spef_file ""
foreach candidate [list ${base}_$corner.spef $base.spef] {
    if {[file exists $candidate]} { set spef_file $candidate; break }
}
if {$spef_file ne ""} {
    read_spef $spef_file
    puts "handoff $corner: parasitics from $spef_file"
} else {
    estimate_parasitics -placement
    puts "handoff $corner: no SPEF beside $db_file, so the timing model rests on placement estimates"
}

# ----------------------------------------------------------------------------
# Timing views of the corner
# ----------------------------------------------------------------------------
write_timing_model -library_name sld_$corner -cell_name sld $handoff/sld_$corner.lib
puts "handoff $corner: wrote $handoff/sld_$corner.lib"

if {[file exists ${base}_$corner.spef]} {
    file copy -force ${base}_$corner.spef $handoff/sld_$corner.spef
    file mtime $handoff/sld_$corner.spef [clock seconds]
    puts "handoff $corner: wrote $handoff/sld_$corner.spef"
}

# ----------------------------------------------------------------------------
# Views without a corner
# ----------------------------------------------------------------------------
# They come from the slow session alone, so that each is written once.
if {$corner eq "slow"} {
    # Every layer that the block uses is blocked whole, which leaves TopMetal2
    # to the chip.
    write_abstract_lef -bloat_occupied_layers $handoff/sld.lef

    # The netlist with supplies serves LVS and keeps every cell. The one without
    # them serves simulation and timing, so the fill cells are left out.
    write_verilog -include_pwr_gnd $handoff/sld_pg.v
    write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $handoff/sld.v

    foreach name {func shift common} {
        file copy -force constraints/sld_$name.sdc $handoff/sld_$name.sdc
        file mtime $handoff/sld_$name.sdc [clock seconds]
    }
    puts "handoff: wrote $handoff/sld.lef, sld_pg.v, sld.v and the constraints of func and shift"
}
