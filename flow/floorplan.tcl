# ----------------------------------------------------------------------------
# floorplan.tcl  Die, macro band, pins, rows and tracks
# ----------------------------------------------------------------------------
source flow/lib.tcl

read_kit
read_verilog $flow_dir/synth.v
link_design sld

# ----------------------------------------------------------------------------
# Netlist clean-up
# ----------------------------------------------------------------------------
foreach {cell pin} [concat $tie_low $tie_high] {
    repair_tie_fanout -separation 5 [get_lib_pins */$cell/$pin]
}
remove_buffers

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
lassign [cell_area_um2] cells_um2 macros_um2
set core_um2 [expr {($cells_um2 + $macros_um2) / $target_utilization}]

# Die of aspect a with margins mx and my: (a h - 2 mx)(h - 2 my) = core area.
# Both margins are whole rows and tracks, so that the core stays on the grid.
set a  $die_aspect
set mx $core_margin_x
set my $core_margin_y
set b  [expr {2 * $my * $a + 2 * $mx}]
set h  [expr {($b + sqrt($b * $b - 4 * $a * (4 * $mx * $my - $core_um2))) / (2 * $a)}]

# The upper macro row sets the narrowest core.
set upper_names {*edge_bank_0* *code_bank_0* *code_bank_1* *edge_bank_1*}
set upper_masters {*256x32* *256x16* *256x16* *256x32*}
set upper_macros {}
set upper_width [expr {3 * $macro_row_gap + 2 * $macro_halo}]
foreach name $upper_names master $upper_masters {
    set inst [find_macro $master $name]
    lappend upper_macros $inst
    set upper_width [expr {$upper_width + [[$inst getMaster] getWidth] / 1000.0}]
}
if {$a * $h - 2 * $mx < $upper_width} {
    puts [format "floorplan: core widened from %.1f to %.1f um for the upper macro row" [expr {$a * $h - 2 * $mx}] $upper_width]
    set h [expr {($upper_width + 2 * $mx) / $a}]
}

# Core height in whole rows, die width on the Metal2 track grid. Once the RTL
# is frozen, die_size holds the outline printed below and the size stays.
set row_height 3.78
if {[llength $die_size]} {
    lassign $die_size die_width die_height
} else {
    set die_height [expr {ceil(($h - 2 * $my) / $row_height) * $row_height + 2 * $my}]
    set die_width  [expr {round($a * $die_height / 0.48) * 0.48}]
}
set core_width  [expr {$die_width - 2 * $mx}]
set core_height [expr {$die_height - 2 * $my}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $mx $my [expr {$die_width - $mx}] [expr {$die_height - $my}]]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%" \
    $cells_um2 $macros_um2 $die_width $die_height $core_width $core_height \
    [expr {100 * ($cells_um2 + $macros_um2) / ($core_width * $core_height)}]]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------
# The kit's tracks miss the cell grid: 0.48 um across, 0.42 um up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
read_timing

# ----------------------------------------------------------------------------
# Macro band
# ----------------------------------------------------------------------------
proc place_macro_at {inst x y orientation} {
    set units 1000
    $inst setOrient $orientation
    $inst setLocation [expr {round($x / 0.48) * 480}] [expr {round($y * $units)}]
    $inst setPlacementStatus FIRM
}

proc macro_width {inst} { return [expr {[[$inst getMaster] getWidth] / 1000.0}] }
proc macro_height {inst} { return [expr {[[$inst getMaster] getHeight] / 1000.0}] }

set core_x0 $mx
set core_y0 $my

# Pointer memories on the south edge, mirrored so that their pins face the channel.
set pointer_west [find_macro *256x48* *pointer_west*]
set pointer_east [find_macro *256x48* *pointer_east*]
set pointer_gap  [expr {2 * $macro_halo}]
set pointer_row  [expr {[macro_width $pointer_west] + $pointer_gap + [macro_width $pointer_east]}]
set x [expr {$core_x0 + ($core_width - $pointer_row) / 2}]
place_macro_at $pointer_west $x $core_y0 MX
set x [expr {$x + [macro_width $pointer_west] + $pointer_gap}]
place_macro_at $pointer_east $x $core_y0 MX

# Edge and code banks above the channel, pins facing south, code banks at the
# centre. The edge banks are flush with the core edges and the gaps take the
# rest of the width, since a strip beside an edge bank could hold no cells
# while every net between the north and the channel crosses a gap.
set upper_y [expr {$core_y0 + ceil(([macro_height $pointer_west] + $macro_channel) / $row_height) * $row_height}]
set macros_width 0.0
foreach inst $upper_macros { set macros_width [expr {$macros_width + [macro_width $inst]}] }
set gap [expr {floor(($core_width - $macros_width) / 3 / 0.48) * 0.48}]
set x $core_x0
foreach inst $upper_macros {
    place_macro_at $inst $x $upper_y R0
    set x [expr {$x + [macro_width $inst] + $gap}]
}
puts [format "floorplan: upper row gaps %.2f um" $gap]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Each macro's halo is a hard placement blockage, and so is every gap of the
# upper row, which is kept for north-south routing into the channel. Rows are
# cut under all of them, so that later legalisation never moves cells there.
set block [ord::get_db_block]
set halo [expr {round($macro_halo * 1000)}]
foreach inst [concat [list $pointer_west $pointer_east] $upper_macros] {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

proc cut_rows_across {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
        set site  [$row getSite]
        set width [$site getWidth]
        set name  [$row getName]
        set y     [$box yMin]
        set orient [$row getOrient]
        set west_sites [expr {([$box xMin] < $x0) ? ($x0 - [$box xMin]) / $width : 0}]
        set east_start [expr {[$box xMin] + int(ceil(double($x1 - [$box xMin]) / $width)) * $width}]
        set east_sites [expr {([$box xMax] > $east_start) ? ([$box xMax] - $east_start) / $width : 0}]
        set west_x [$box xMin]
        odb::dbRow_destroy $row
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $west_x $y $orient HORIZONTAL $west_sites $width
        }
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $width
        }
    }
}

set core_box [$block getCoreArea]
foreach west [lrange $upper_macros 0 end-1] east [lrange $upper_macros 1 end] {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set gap_box [list [$west_box xMax] [expr {[$west_box yMin] - $halo}] [$east_box xMin] [expr {[$west_box yMax] + $halo}]]
    odb::dbBlockage_create $block {*}$gap_box
    cut_rows_across {*}$gap_box
}

# The placer spreads cells evenly, which put a third of the logic south of the
# upper row and 470 nets across it, although only its gaps carry vertical
# routing. A partial blockage on the south band keeps the matcher to the north.
set band_top [[[lindex $upper_macros 0] getBBox] yMin]
set band [odb::dbBlockage_create $block [$core_box xMin] [$core_box yMin] [$core_box xMax] $band_top]
$band setMaxDensity $south_band_density

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Each span of the pin file spreads its pins evenly, centred on the tracks of
# their layer, from the west end of the north edge or the north end of the west edge.
set pin_depth 1.0
set pin_edges [read_pin_file $pin_file]
dict for {edge settings} $pin_edges {
    set layer [dict get $settings layer]
    foreach span [dict get $settings spans] {
        lassign $span from to names
        set count [llength $names]
        for {set i 0} {$i < $count} {incr i} {
            set fraction [expr {$from + ($to - $from) * ($i + 0.5) / $count}]
            if {$edge eq "north"} {
                set x [expr {round($fraction * $die_width / 0.48) * 0.48}]
                place_pin -pin_name [lindex $names $i] -layer $layer -location [list $x $die_height] \
                    -pin_size [list 0.20 $pin_depth] -force_to_die_boundary
            } else {
                set y [expr {round((1 - $fraction) * $die_height / 0.42) * 0.42}]
                place_pin -pin_name [lindex $names $i] -layer $layer -location [list 0 $y] \
                    -pin_size [list $pin_depth 0.20] -force_to_die_boundary
            }
        }
    }
}

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "pins missing from $pin_file: $unplaced" }

save_stage floorplan
