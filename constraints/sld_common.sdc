# ----------------------------------------------------------------------------
# sld_common.sdc  Constraints shared by the func and shift modes
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clock margins
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------------
# Port reference
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# ----------------------------------------------------------------------------
# Crossings and asynchronous resets
# ----------------------------------------------------------------------------
set core_period [get_property [get_clocks clk] period]
set ring_period [get_property [get_clocks ring_clk] period]

# Every clk to ring_clk path ends in a two-stage synchronizer or in a register
# held by the ring handshake, so only its delay is bounded (one core period).
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $core_period
# Hold is meaningless between the asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Every ring_clk to clk path ends in a two-stage synchronizer or in a core
# settings copy taken only after the synchronized request, so it is bounded alike.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $core_period
# Hold is meaningless between the asynchronous clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

set_input_delay {*}$core_clock -max 0.0 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_n]
set_input_delay {*}$ring_clock -max 0.0 [get_ports ring_rst_n]
set_input_delay {*}$ring_clock -min 0.0 [get_ports ring_rst_n]

# rst_n is asserted asynchronously and released through the core reset
# synchronizer, so its delay is bounded to one core period.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
# The asynchronous reset input has no hold relation to any clock.
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is asserted asynchronously and released through the ring reset
# synchronizer, so its delay is bounded to one ring period.
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_period
# The asynchronous reset input has no hold relation to any clock.
set_false_path -hold -from [get_ports ring_rst_n]
