# ----------------------------------------------------------------------------
# wires.tcl  Wire paths read, written and held by odb
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Paths of a wire
# ----------------------------------------------------------------------------
# A path is {LAYER TYPE OP ...}, each OP one of {point X Y}, {point X Y EXT},
# {techvia NAME}, {via NAME}, {rect DX1 DY1 DX2 DY2} and {rule NAME}. The
# decoder cannot return a patch to Tcl, so patches are read from the raw data
# (opcode 14 and its three operands) in the order of the stream.
proc wire_paths {wire} {
    set patches {}
    set size [$wire length]
    for {set i 0} {$i < $size} {incr i} {
        if {([$wire getOpcode $i] & 0x1f) == 14} {
            lappend patches [list rect [$wire getData $i] [$wire getData [expr {$i + 1}]] \
                [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
        }
    }

    set paths {}
    set path {}
    set patch 0
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        switch -- $op \
            $odb::dbWireDecoder_PATH {
                if {[llength $path]} { lappend paths $path }
                set path [list [[$decoder getLayer] getName] [$decoder getWireType]]
            } \
            $odb::dbWireDecoder_POINT     { lappend path [list point {*}[$decoder getPoint]] } \
            $odb::dbWireDecoder_POINT_EXT { lappend path [list point {*}[$decoder getPoint_ext]] } \
            $odb::dbWireDecoder_TECH_VIA  { lappend path [list techvia [[$decoder getTechVia] getName]] } \
            $odb::dbWireDecoder_VIA       { lappend path [list via [[$decoder getVia] getName]] } \
            $odb::dbWireDecoder_RECT {
                lappend path [lindex $patches $patch]
                incr patch
            } \
            $odb::dbWireDecoder_RULE      { lappend path [list rule [[$decoder getRule] getName]] } \
            default {
                error "wire of [[$wire getNet] getName]: decoder operation $op is not handled"
            }
    }
    if {[llength $path]} { lappend paths $path }
    return $paths
}

proc encode_paths {net paths} {
    set block [$net getBlock]
    set tech  [[$block getDataBase] getTech]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    if {![llength $paths]} return
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach path $paths {
        lassign $path layer_name type
        $encoder newPath [$tech findLayer $layer_name] $type
        foreach op [lrange $path 2 end] {
            set args [lrange $op 1 end]
            switch -- [lindex $op 0] {
                point   { $encoder addPoint {*}$args }
                techvia { $encoder addTechVia [$tech findVia $args] }
                via     {
                    set via [$block findVia $args]
                    if {$via eq "NULL"} { error "via $args of [$net getName] is not in the block" }
                    $encoder addVia $via
                }
                rect    { $encoder addRect {*}$args }
                default { error "[$net getName]: path operation [lindex $op 0] is not handled" }
            }
        }
    }
    $encoder end
}

# Length in database units by metal layer and count by cut layer
proc path_lengths {paths} {
    set tech [[ord::get_db] getTech]
    set lengths [dict create]
    foreach path $paths {
        set layer [lindex $path 0]
        set last ""
        foreach op [lrange $path 2 end] {
            switch -- [lindex $op 0] {
                point {
                    lassign $op - x y
                    if {$last ne ""} {
                        lassign $last lx ly
                        dict incr lengths $layer [expr {abs($x - $lx) + abs($y - $ly)}]
                    }
                    set last [list $x $y]
                }
                techvia - via {
                    set via [$tech findVia [lindex $op 1]]
                    set cut [lindex $op 1]
                    if {$via ne "NULL"} {
                        foreach box [$via getBoxes] {
                            if {[[$box getTechLayer] getType] eq "CUT"} { set cut [[$box getTechLayer] getName] }
                        }
                        set bottom [[$via getBottomLayer] getName]
                        set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
                    }
                    dict incr lengths $cut
                }
            }
        }
    }
    return $lengths
}

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------
# A held net becomes special, with every segment, via and patch of its wire
# as a special wire, so that the router takes it as fixed metal.
proc hold_net {net} {
    set tech [[ord::get_db] getTech]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        set iterator [odb::dbWirePathItr]
        $iterator begin $wire
        set path  [odb::dbWirePath]
        set shape [odb::dbWirePathShape]
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $shape]} {
                set box [$shape cget -shape]
                if {[$box isVia]} {
                    lassign [$box getViaXY] x y
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getVia] }
                    odb::dbSBox_create $swire $via $x $y NONE
                } else {
                    odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
                }
            }
        }

        # Patches are not shapes of the path iterator.
        foreach wire_path [wire_paths $wire] {
            set layer [lindex $wire_path 0]
            foreach op [lrange $wire_path 2 end] {
                switch -- [lindex $op 0] {
                    point { lassign $op - x y }
                    techvia - via {
                        set via [$tech findVia [lindex $op 1]]
                        if {$via eq "NULL"} { set via [[$net getBlock] findVia [lindex $op 1]] }
                        set bottom [[$via getBottomLayer] getName]
                        set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
                    }
                    rect {
                        lassign $op - x1 y1 x2 y2
                        odb::dbSBox_create $swire [$tech findLayer $layer] \
                            [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] NONE
                    }
                }
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
}
