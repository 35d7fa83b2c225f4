# ----------------------------------------------------------------------------
# synth.tcl  Synthesis of sld to the SG13G2 slow library
# ----------------------------------------------------------------------------
yosys -import
package require json
source flow/settings.tcl

set out_dir     build/flow
set design_file [expr {[info exists ::env(SLD_DESIGN)] ? $::env(SLD_DESIGN) : "design.json"}]
set channel     [open $design_file]
set design      [json::json2dict [read $channel]]
close $channel
set top         [dict get $design top]

set slow_lib    $kit_cells/lib/[lindex [dict get $corner_files slow] 0]
set dont_use    {}
foreach cell [concat $dont_use_cells $synth_dont_use] { lappend dont_use -dont_use $cell }

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
read_liberty -lib $slow_lib
foreach master $macro_masters {
    read_liberty -lib $kit_srams/lib/${master}_[lindex [dict get $corner_files slow] 1].lib
}

set includes {}
foreach dir [dict get $design inc] { lappend includes -I $dir }

# The behavioural clock gate of the RTL is replaced by the kit cell.
read_slang --top $top --keep-hierarchy --ignore-assertions \
    --blackboxed-module sld_clock_gate {*}$includes {*}[dict get $design files]
read_verilog -overwrite flow/sld_clock_gate.v
setattr -unset init
hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
synth -top $top -flatten -run :fine
synth -top $top -run fine:check
chformal -remove
opt -purge

# Registers keep their RTL names for equivalence.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
dfflibmap -liberty $slow_lib {*}$dont_use
opt
setundef -zero

set constraint_file $out_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load_ff"
close $channel

# The short delay-oriented script maps faster logic on this kit than the default.
abc -script {+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c} \
    -liberty $slow_lib {*}$dont_use -constr $constraint_file -D $synth_period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
tee -q -o $out_dir/synth_stat.txt stat -liberty $slow_lib
proc count_cells {pattern} {
    return [llength [split [string trim [tee -q -s result.string select -list t:$pattern]] "\n"]]
}
set cells_all     [count_cells sg13g2_*]
set cells_buffer  [count_cells sg13g2_buf_*]
set cells_flop    [count_cells sg13g2_*df*]
puts [format "synth: %d cells, %d without buffers, %d flops" $cells_all [expr {$cells_all - $cells_buffer}] $cells_flop]

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
