# ----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by placement
# ----------------------------------------------------------------------------
source flow/lib.tcl

open_stage spares
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Registers by clock domain
# ----------------------------------------------------------------------------
set domains {clk {} ring_clk {}}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $port]} { error "[$inst getName] is clocked from '$port'" }
    dict lappend domains $port $inst
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# A domain is cut into bands of equal count from north to south. Each chain
# runs east through the upper half of its band and back west through the
# lower half, so that it starts and ends near the scan pins on the west edge.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sort_by {axis order insts} {
    set keyed {}
    foreach inst $insts { lappend keyed [list [lindex [centre $inst] $axis] $inst] }
    return [lmap pair [lsort -integer -$order -index 0 $keyed] {lindex $pair 1}]
}

proc chain_orders {insts count} {
    set insts [sort_by 1 decreasing $insts]
    set total [llength $insts]
    set chains {}
    for {set i 0} {$i < $count} {incr i} {
        set band [lrange $insts [expr {$i * $total / $count}] [expr {($i + 1) * $total / $count - 1}]]
        set half [expr {[llength $band] / 2}]
        set outward [sort_by 0 increasing [lrange $band 0 [expr {$half - 1}]]]
        set inward  [sort_by 0 decreasing [lrange $band $half end]]
        set chain [concat $outward $inward]

        # A synchronizer's first stage must never drive scan_out.
        for {set j [expr {[llength $chain] - 1}]} {$j >= 0} {incr j -1} {
            if {![string match *sync* [[lindex $chain $j] getName]]} break
        }
        set tail [lindex $chain $j]
        set chain [lreplace $chain $j $j]
        lappend chain $tail
        lappend chains $chain
    }
    return $chains
}

set chains [concat \
    [chain_orders [dict get $domains clk] $scan_chains_clk] \
    [chain_orders [dict get $domains ring_clk] $scan_chains_ring]]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

set enable [port_net scan_en]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set report [open $flow_dir/scan_chains.txt w]

set index 0
foreach chain $chains {
    if {[llength $chain] > $scan_chain_limit} {
        error "chain $index holds [llength $chain] registers, over $scan_chain_limit"
    }

    set previous [port_net scan_in\[$index\]]
    foreach inst $chain {
        [$inst findITerm SCE] connect $enable
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    # The tie cell on scan_out gives way to a buffer from the last register.
    set output [port_net scan_out\[$index\]]
    foreach iterm [$output getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
            set used 0
            foreach other [$tie getITerms] {
                if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} { set used 1 }
            }
            if {!$used} { odb::dbInst_destroy $tie }
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $output
    lassign [centre [lindex $chain end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    set domain [expr {$index < $scan_chains_clk ? "clk" : "ring_clk"}]
    puts [format "scan chain %d: %-8s %4d registers, %s to %s" $index $domain [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    puts $report "chain $index $domain [llength $chain]"
    incr index
}
close $report

global_connect
save_stage scan_stitch
