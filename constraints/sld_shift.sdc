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

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
set core_scan_inputs  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_clock -max 16.0 $core_scan_inputs
set_input_delay  {*}$core_clock -min 0.0  $core_scan_inputs
set_output_delay {*}$core_clock -max 16.0 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0  $core_scan_outputs

set ring_scan_inputs  [get_ports {scan_in[8] scan_in[9]}]
set ring_scan_outputs [get_ports {scan_out[8] scan_out[9]}]
set_input_delay  {*}$ring_clock -max 16.0 $ring_scan_inputs
set_input_delay  {*}$ring_clock -min 0.0  $ring_scan_inputs
set_output_delay {*}$ring_clock -max 16.0 $ring_scan_outputs
set_output_delay {*}$ring_clock -min 0.0  $ring_scan_outputs

# ----------------------------------------------------------------------------
# Functional ports during shift
# ----------------------------------------------------------------------------
# The tester drives and strobes every pin at the shift rate, so the
# functional ports take the scan budget in this mode.
set shift_core_inputs  [get_ports {pix_* label_ready bist_en bist_men[*] bist_wen bist_ren bist_addr[*] bist_din[*] bist_sel[*]}]
set shift_core_outputs [get_ports {label_data[*] label_valid bist_dout[*]}]
set_input_delay  {*}$core_clock -max 16.0 $shift_core_inputs
set_input_delay  {*}$core_clock -min 0.0  $shift_core_inputs
set_output_delay {*}$core_clock -max 16.0 $shift_core_outputs
set_output_delay {*}$core_clock -min 0.0  $shift_core_outputs

set shift_ring_inputs [get_ports {ring_si ring_shift ring_capture ring_update}]
set_input_delay  {*}$ring_clock -max 16.0 $shift_ring_inputs
set_input_delay  {*}$ring_clock -min 0.0  $shift_ring_inputs
set_output_delay {*}$ring_clock -max 16.0 [get_ports ring_so]
set_output_delay {*}$ring_clock -min 0.0  [get_ports ring_so]
