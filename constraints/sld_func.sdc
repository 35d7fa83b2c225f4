# ----------------------------------------------------------------------------
# sld_func.sdc  Functional mode
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The 150 MHz grade sets the clk period through SLD_CLK_PERIOD.
if {[info exists ::env(SLD_CLK_PERIOD)]} {
    set clk_period $::env(SLD_CLK_PERIOD)
} else {
    set clk_period 7.27
}
create_clock -name clk      -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------
# Functional mode: test_mode leaves the resets to their synchronizers
set_case_analysis 0 [get_ports test_mode]

# The flow leaves scan_en free, so that the shift paths get hold repair in the
# same session. Sign-off holds it at its functional value.
if {!([info exists ::sld_test_inputs_free] && $::sld_test_inputs_free)} {
    # Functional mode: no scan shift
    set_case_analysis 0 [get_ports scan_en]
}

source constraints/sld_common.sdc

# ----------------------------------------------------------------------------
# clk: pixel input, label output, test port
# ----------------------------------------------------------------------------
set pixel_inputs [get_ports {pix_data[*] pix_line_start pix_frame_start pix_valid}]
set_input_delay {*}$core_clock -max 3.3 $pixel_inputs
set_input_delay {*}$core_clock -min 0.0 $pixel_inputs

set_input_delay  {*}$core_clock -max 2.9 [get_ports label_ready]
set_input_delay  {*}$core_clock -min 0.0 [get_ports label_ready]
set_output_delay {*}$core_clock -max 2.9 [get_ports {label_data[*] label_valid}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {label_data[*] label_valid}]

set test_inputs [get_ports {bist_en bist_men[*] bist_wen bist_ren bist_addr[*] bist_din[*] bist_sel[*]}]
set_input_delay  {*}$core_clock -max 3.3 $test_inputs
set_input_delay  {*}$core_clock -min 0.0 $test_inputs
set_output_delay {*}$core_clock -max 2.9 [get_ports {bist_dout[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {bist_dout[*]}]

# Chains 0 to 7 hold clk registers.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_clock -max 3.3 $core_scan_inputs
set_input_delay  {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max 2.9 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs

# ----------------------------------------------------------------------------
# ring_clk: control ring
# ----------------------------------------------------------------------------
set ring_inputs [get_ports {ring_si ring_shift ring_capture ring_update}]
set_input_delay  {*}$ring_clock -max 25.0 $ring_inputs
set_input_delay  {*}$ring_clock -min 0.0  $ring_inputs
set_output_delay {*}$ring_clock -max 25.0 [get_ports ring_so]
set_output_delay {*}$ring_clock -min 0.0  [get_ports ring_so]

# Chains 8 and 9 hold ring_clk registers.
set ring_scan_inputs  [get_ports {scan_in[8] scan_in[9]}]
set ring_scan_outputs [get_ports {scan_out[8] scan_out[9]}]
set_input_delay  {*}$ring_clock -max 25.0 $ring_scan_inputs
set_input_delay  {*}$ring_clock -min 0.0  $ring_scan_inputs
set_output_delay {*}$ring_clock -max 25.0 $ring_scan_outputs
set_output_delay {*}$ring_clock -min 0.0  $ring_scan_outputs

# A free scan_en carries no functional timing, so only its hold and the width
# of its tree are judged here.
if {[info exists ::sld_test_inputs_free] && $::sld_test_inputs_free} {
    set_input_delay {*}$core_clock -max 0.0 [get_ports scan_en]
    set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]
}
