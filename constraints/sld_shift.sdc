# ----------------------------------------------------------------------------
# sld_shift.sdc  Scan shift mode
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------
# Shift mode: every scan flop shifts, and test_mode holds both resets released
set_case_analysis 1 [get_ports {test_mode scan_en}]

source constraints/sld_common.sdc

# The tester drives and samples every pin at the shift rate.

# ----------------------------------------------------------------------------
# clk: pixel input, label output, test port
# ----------------------------------------------------------------------------
set pixel_inputs [get_ports {pix_data[*] pix_line_start pix_frame_start pix_valid}]
set_input_delay {*}$core_clock -max 16.0 $pixel_inputs
set_input_delay {*}$core_clock -min 0.0 $pixel_inputs

set_input_delay  {*}$core_clock -max 16.0 [get_ports label_ready]
set_input_delay  {*}$core_clock -min 0.0 [get_ports label_ready]
set_output_delay {*}$core_clock -max 16.0 [get_ports {label_data[*] label_valid}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {label_data[*] label_valid}]

set test_inputs [get_ports {bist_en bist_men[*] bist_wen bist_ren bist_addr[*] bist_din[*] bist_sel[*]}]
set_input_delay  {*}$core_clock -max 16.0 $test_inputs
set_input_delay  {*}$core_clock -min 0.0 $test_inputs
set_output_delay {*}$core_clock -max 16.0 [get_ports {bist_dout[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {bist_dout[*]}]

# Chains 0 to 7 hold clk registers.
set core_scan_inputs  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_clock -max 16.0 $core_scan_inputs
set_input_delay  {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max 16.0 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs

# ----------------------------------------------------------------------------
# ring_clk: control ring
# ----------------------------------------------------------------------------
set ring_inputs [get_ports {ring_si ring_shift ring_capture ring_update}]
set_input_delay  {*}$ring_clock -max 16.0 $ring_inputs
set_input_delay  {*}$ring_clock -min 0.0  $ring_inputs
set_output_delay {*}$ring_clock -max 16.0 [get_ports ring_so]
set_output_delay {*}$ring_clock -min 0.0  [get_ports ring_so]

# Chains 8 and 9 hold ring_clk registers.
set ring_scan_inputs  [get_ports {scan_in[8] scan_in[9]}]
set ring_scan_outputs [get_ports {scan_out[8] scan_out[9]}]
set_input_delay  {*}$ring_clock -max 16.0 $ring_scan_inputs
set_input_delay  {*}$ring_clock -min 0.0  $ring_scan_inputs
set_output_delay {*}$ring_clock -max 16.0 $ring_scan_outputs
set_output_delay {*}$ring_clock -min 0.0  $ring_scan_outputs
