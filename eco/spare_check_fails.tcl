# ----------------------------------------------------------------------------
# spare_check_fails.tcl  The ECO spare check on a broken database
# ----------------------------------------------------------------------------
# SPARE_CHECK_BREAK=used leaves a used spare's input on its tie cell, and
# SPARE_CHECK_BREAK=unused takes an unused spare's input off its tie cell.
# The check must fail on either. Nothing is written.
source flow/lib.tcl
source eco/spare_map.tcl
source eco/check_spares.tcl

set db_file [expr {[info exists ::env(SPARE_CHECK_DB)] ? $::env(SPARE_CHECK_DB) : "build/eco/final.odb"}]
set breakage $::env(SPARE_CHECK_BREAK)
read_db $db_file
set block [ord::get_db_block]

# A tie-low net of the used group
set tie_net ""
foreach inst [$block getInsts] {
    if {[string match spare_back_end_4_* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_tielo"} {
        set tie_net [[$inst findITerm L_LO] getNet]
        break
    }
}
if {$tie_net eq "" || $tie_net eq "NULL"} {
    puts "FAIL spare check test: no tie-low net in group back_end 4"
    exit 1
}

switch -- $breakage {
    used {
        set cell spare_back_end_4_nand2_0
        set net  $tie_net
    }
    unused {
        set cell spare_back_end_4_buf_0
        set net  [$block findNet _23324_]
    }
    default {
        puts "FAIL spare check test: SPARE_CHECK_BREAK must be used or unused"
        exit 1
    }
}

# dont_touch is cleared for the move and set again, so that only the pin is wrong
set inst [$block findInst $cell]
$inst setDoNotTouch 0
set iterm [$inst findITerm A]
$iterm disconnect
$iterm connect $net
$inst setDoNotTouch 1

if {[catch check_eco_spares message]} {
    puts "spare check test, $breakage: fails as it must ($message)"
    exit 0
}
puts "FAIL spare check test, $breakage: the check passed"
exit 1
