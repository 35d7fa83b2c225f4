# ----------------------------------------------------------------------------
# scan_replace.tcl  Swap every register for its scan flop
# ----------------------------------------------------------------------------
source flow/lib.tcl

open_stage floorplan
read_timing

# Swapped before the power grid, since scan_replace crashes on this kit once
# the grid is built. The chains are stitched after global placement.
scan_replace

set plain 0
set scan  0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        incr scan
    } elseif {[string match sg13g2_df* $master]} {
        incr plain
    }
}
puts "scan_replace: $scan scan flops, $plain plain flops left"
if {$plain} { error "$plain registers have no scan equivalent" }

save_stage scan
