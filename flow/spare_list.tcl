# ----------------------------------------------------------------------------
# spare_list.tcl  Spare cell table of the final database for hand-off
# ----------------------------------------------------------------------------
source flow/lib.tcl

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set db_file  [setting SPARE_LIST_DB  $flow_dir/final.odb]
set csv_file [setting SPARE_LIST_CSV build/handoff/sld_spares.csv]

# A failed run must not leave an older table behind that looks current.
file delete $csv_file
if {![file exists $db_file]} {
    puts "handoff spares: FAIL, $db_file is missing"
    exit 1
}

# The database carries its technology and masters, so no kit views are read.
read_db $db_file
if {[catch check_spares message]} {
    puts "handoff spares: FAIL, $message"
    exit 1
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
# Spare cells and their tie cells by region and group, with the lower left
# corner of each cell
set rows [list "name,master,x_um,y_um,orientation,region,group"]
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
        lappend rows [join [list $name $master $x $y $orientation $region $group] ","]
    }
}

file mkdir [file dirname $csv_file]
set channel [open $csv_file w]
puts $channel [join $rows "\n"]
close $channel
puts [format "handoff spares: wrote %s, %d cells in %d groups" \
    $csv_file [expr {[llength $rows] - 1}] [tcl::mathop::+ {*}[dict values $spare_groups]]]
