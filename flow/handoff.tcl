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
# A failed session must leave no timing model of this corner behind.
set lib_file $handoff/sld_$corner.lib
set model_file $lib_file.model
file delete $lib_file $model_file

# The hand-off is made only from a routed and extracted database, so the
# corner's own SPEF must stand beside it.
set spef_file [file rootname $db_file]_$corner.spef
foreach file [list $db_file $spef_file] {
    if {![file exists $file]} { error "handoff $corner: $file is missing" }
}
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
read_spef $spef_file
puts "handoff $corner: parasitics from $spef_file"

# ----------------------------------------------------------------------------
# Timing model of the corner
# ----------------------------------------------------------------------------
# The model is written beside its final name and moved there only once its
# checks carry the derates.
write_timing_model -library_name sld_$corner -cell_name sld $model_file

# ----------------------------------------------------------------------------
# Derates of the input checks
# ----------------------------------------------------------------------------
# write_timing_model times the block without the timing derates of the
# constraints. The integrator's derates still reach the model's clock to
# output arcs, which are cell arcs, but never its setup and hold values. Each
# input check therefore gets the difference between its margin timed here
# with the derates and without them, per port, clock and data edge.

# Input check margins in ns, formed as write_timing_model forms them:
# {port clock_port timing_type edge} -> data delay less clock delay plus the
# setup time, or clock delay less data delay plus the hold time, worst over
# the registers that the port reaches. Path delays count alike, because the
# model holds them as checks too.
proc input_margins {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set clock_ports [get_name $clock] [get_full_name $source]
        }
    }
    set margins {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in [dict values $clock_ports]} continue
        foreach edge {rise fall} {
            foreach delay {max min} {
                set ends [find_timing_paths -${edge}_from $port -path_delay $delay \
                    -group_path_count 100000 -endpoint_path_count 1]
                foreach end $ends {
                    if {[$end is_unconstrained] || [$end is_output_delay]} continue
                    set data [expr {[$end data_arrival_time] - [[lindex [get_property $end points] 0] arrival]}]
                    set clock [$end target_clk_delay]
                    if {$delay eq "max"} {
                        set type setup
                        set margin [expr {($data - $clock + [$end margin]) * 1e9}]
                    } else {
                        set type hold
                        set margin [expr {($clock - $data + [$end margin]) * 1e9}]
                    }
                    append type [expr {[[$end target_clk_edge] transition] eq "^" ? "_rising" : "_falling"}]
                    set key [list $name [dict get $clock_ports [get_name [$end target_clk]]] $type $edge]
                    if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
                        dict set margins $key $margin
                    }
                }
            }
        }
    }
    return $margins
}

set derated [input_margins]
unset_timing_derate
set underated [input_margins]

# Every check of the model must be found again without the derates, to within
# the 10 fs that the Liberty prints, before its value is moved.
set lines {}
set pin ""
set related ""
set type ""
set edge ""
set moved 0
set largest 0.0
set channel [open $model_file]
foreach line [split [string trimright [read $channel] "\n"] "\n"] {
    if {[regexp {^(\s*comment\s*:\s*)""} $line -> head]} {
        set line "$head\"sld at corner $corner: write_timing_model on [file tail $db_file], [file tail $spef_file]\
            and sld_func.sdc without driving cells; setup and hold values with the derates\
            of sld_common.sdc, added by flow/handoff.tcl\";"
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set related ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
        set related ""
        set type ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
    } elseif {$edge ne "" && [regexp {^\s*values\(} $line]} {
        set key [list $pin $related $type $edge]
        if {![regexp {^(\s*values\(")\s*(-?[0-9.]+)\s*("\);)\s*$} $line -> head value tail]} {
            error "handoff $corner: $key in $model_file is no plain scalar: [string trim $line]"
        }
        if {![dict exists $underated $key] || ![dict exists $derated $key]} {
            error "handoff $corner: $model_file holds $key, which the flat timing does not reach"
        }
        # The model prints five decimals, and its value has differed from the
        # flat timing's by just over one unit of the last of them (1.77274 ns
        # against a flat value that prints as 1.77273 ns): two units are
        # allowed, 0.02 ps.
        set margin [dict get $underated $key]
        if {abs($value - $margin) > 2e-5} {
            error [format "handoff %s: %s is %s ns in %s but %.5f ns in the flat timing without derates" \
                $corner $key $value $model_file $margin]
        }
        set delta [expr {[dict get $derated $key] - $margin}]
        set line $head[format %.5f [expr {$value + $delta}]]$tail
        if {abs($delta) > abs($largest)} { set largest $delta }
        incr moved
        set edge ""
    }
    lappend lines $line
}
close $channel
if {!$moved} { error "handoff $corner: $model_file holds no setup or hold value" }

set channel [open $lib_file w]
puts $channel [join $lines "\n"]
close $channel
file delete $model_file
puts [format "handoff %s: wrote %s, %d setup and hold values with the derates, moved by at most %+.4f ns" \
    $corner $lib_file $moved $largest]

file copy -force $spef_file $handoff/sld_$corner.spef
file mtime $handoff/sld_$corner.spef [clock seconds]
puts "handoff $corner: wrote $handoff/sld_$corner.spef"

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

    # The constraints also go as written. They choose their reference
    # registers again wherever they are read, in the Liberty view as in the
    # netlist, but they need constraints/sld_common.sdc on that relative path
    # and the sign-off helper /opt/signoff/sdc.tcl. handoff_sdc.tcl writes the
    # stand-alone files.
    foreach name {func shift common} {
        file copy -force constraints/sld_$name.sdc $handoff/sld_$name.sdc
        file mtime $handoff/sld_$name.sdc [clock seconds]
    }
    puts "handoff: wrote $handoff/sld.lef, sld_pg.v, sld.v and the constraints of func and shift as written"
}

# ----------------------------------------------------------------------------
# Timing model read back
# ----------------------------------------------------------------------------
read_liberty $lib_file
if {[sta::find_liberty_cell sld] in {"" NULL}} { error "handoff $corner: $lib_file holds no cell sld" }
puts "handoff $corner: $lib_file reads back"
