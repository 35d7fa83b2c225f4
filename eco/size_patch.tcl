# ----------------------------------------------------------------------------
# size_patch.tcl  Cell count of the release 1.3 patch alone
# ----------------------------------------------------------------------------
# yosys -c eco/size_patch.tcl, with the library, dont-use list and ABC script
# of flow/synth.tcl
yosys -import
source flow/settings.tcl

set slow_lib $kit_cells/lib/[lindex [dict get $corner_files slow] 0]
set dont_use {}
foreach cell [concat $dont_use_cells $synth_dont_use] { lappend dont_use -dont_use $cell }

read_liberty -lib $slow_lib
read_slang --top confidence_patch eco/confidence_patch.sv
synth -top confidence_patch -flatten

set constraint_file [file join [pwd] build/eco/size_patch.constr]
file mkdir build/eco
set channel [open $constraint_file w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load_ff"
close $channel

abc -script {+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c} \
    -liberty $slow_lib {*}$dont_use -constr $constraint_file -D $synth_period_ps
opt_clean -purge
stat -liberty $slow_lib
