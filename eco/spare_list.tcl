# ----------------------------------------------------------------------------
# spare_list.tcl  Spare cell table of a changed database
# ----------------------------------------------------------------------------
source flow/lib.tcl
source eco/wires.tcl
source eco/spare_map.tcl
source eco/check_spares.tcl

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set db_file  [setting ECO_DB build/flow/final.odb]
set csv_file [setting SPARE_LIST_CSV build/eco/sld_spares.csv]

# A failed run must not leave an older table behind that looks current.
file delete $csv_file
if {![file exists $db_file]} {
    puts "eco spares: FAIL, $db_file is missing"
    exit 1
}

read_db $db_file
if {[catch eco_map_load map_name]} {
    puts "eco spares: FAIL, $map_name"
    exit 1
}
puts "eco spares: $db_file, change map: $map_name"
if {[catch check_eco_spares message]} {
    puts "eco spares: FAIL, $message"
    exit 1
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
# The columns of the flow's list, and the use of each cell that a change took
set uses [dict create]
foreach {name function pins} $eco_spare_map {
    dict set uses $name $function
}

set rows [list "name,master,x_um,y_um,orientation,region,group,use"]
foreach {region groups} $spare_groups {
    set cells {}
    foreach inst [$block getInsts] {
        if {![regexp "^spare_${region}_(\[0-9\]+)_" [$inst getName] -> group]} continue
        lassign [$inst getLocation] x y
        lappend cells [list $group [$inst getName] [[$inst getMaster] getName] \
            [format %.3f [expr {double($x) / $units}]] [format %.3f [expr {double($y) / $units}]] [$inst getOrient]]
    }
    foreach cell [lsort -integer -index 0 [lsort -index 1 $cells]] {
        lassign $cell group name master x y orientation
        set use [expr {[dict exists $uses $name] ? [dict get $uses $name] : "free"}]
        lappend rows [join [list $name $master $x $y $orientation $region $group "\"$use\""] ","]
    }
}

file mkdir [file dirname $csv_file]
set channel [open $csv_file w]
puts $channel [join $rows "\n"]
close $channel
puts [format "eco spares: wrote %s, %d cells in %d groups, %d used" \
    $csv_file [expr {[llength $rows] - 1}] [tcl::mathop::+ {*}[dict values $spare_groups]] [dict size $uses]]
