# ----------------------------------------------------------------------------
# settings.tcl  Kit paths and flow settings by stage
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
set kit_cells   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set kit_srams   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef    $kit_cells/lef/sg13g2_tech.lef
set cell_lef    $kit_cells/lef/sg13g2_stdcell.lef

set macro_masters {
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x16_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist
}

# The SRAM fast views are characterised at -55 C, the cells at -40 C.
set corner_files {
    slow {sg13g2_stdcell_slow_1p08V_125C.lib  slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C.lib  fast_1p32V_m55C}
}

# The clock gates serve only behind their wrapper, and latches nowhere.
set dont_use_cells {
    sg13g2_lgcp_1
    sg13g2_slgcp_1
    sg13g2_sighold
    sg13g2_dfrbp_2
    sg13g2_dl[hl]*
    sg13g2_antennanp
}

set thread_count    4

# The layout is built for the 150 MHz grade and signed off at both clocks.
# A session that sets SLD_CLK_PERIOD itself, such as the 137.5 MHz hand-off
# views, keeps its own.
set flow_clock_period 6.666
if {![info exists ::env(SLD_CLK_PERIOD)]} {
    set ::env(SLD_CLK_PERIOD) $flow_clock_period
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set synth_period_ps     6666
set abc_driver          sg13g2_buf_4
set abc_load_ff         6.0
set tie_high            {sg13g2_tiehi L_HI}
set tie_low             {sg13g2_tielo L_LO}
set synth_dont_use      {sg13g2_sdf* sg13g2_dlygate*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set target_utilization  0.52
set die_aspect          1.6
set die_size            {1500.00 937.44}
set core_margin_x       10.08
set core_margin_y       11.34
set site_name           CoreSite

# Macro band
set macro_channel       150.0
set macro_row_gap       50.0
set macro_halo          10.0
set south_band_density  40

# Pins
set pin_file            flow/sld.pins

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width          0.44
set strap_core_width    1.60
set strap_core_pitch    75.60
set strap_macro_width   2.00
set strap_macro_pitch   25.20
set top_strap_width     4.00
set top_strap_pitch     75.60

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density       0.60
set routing_layers      Metal2-Metal5
set layer_adjustments   {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
# The flow's timing reads as sign-off does since release 2.0, so these
# margins are the whole guard band against routing and the ECO round's
# reroute: run B of release 2.0 left 2 setup endpoints at -0.098 ns and one
# hold endpoint at -0.025 ns with 0.10, 0.15 and 0.05 ns.
set hold_margin         0.08
set setup_margin        0.20

# ----------------------------------------------------------------------------
# Reset trees
# ----------------------------------------------------------------------------
# Buffers by level from the leaves up, each driving at most the kit's fanout
# limit of 8. The trunk buffer beside the synchronizer drives the region tops.
set reset_fanout        8
set reset_buffers       {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set reset_trunk_buffer  sg13g2_buf_16

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains_clk     8
set scan_chains_ring    2
set scan_chain_limit    600

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set clock_buffers       {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer   sg13g2_buf_16
set clock_tree_buffer   sg13g2_buf_16
# A leaf drives at most 8 pins within 60 um, which an 8x buffer does with a
# slew under 70 ps at slow. The builder's dummy loads only balance its own
# estimate, which the ECO round sets again on the routed block.
set clock_leaf_buffer   sg13g2_buf_8
set clock_tree_options  {-dont_use_dummy_load}
set clock_cluster_size  8
set clock_cluster_span  60
# With buffers every 100 um the trunk had runs of single-load buffers, each
# about 0.11 ns at slow. A 16x buffer drives 200 um with a slew under 60 ps.
set clock_buffer_span   200
# The tree stage balances every branch of clk into this window at slow, and
# the ECO round leaves the branches inside it alone.
set clock_balance_window 0.12
# Placement parasitics of clock nets take Metal4's resistance and capacitance.
# With the platform's clock wire values the routed arrivals of the first 2.0
# tree differed from them by 0.06 ns (standard deviation, long nets read up to
# 0.33 ns slow), with Metal4's by 0.04 ns.
set clock_wire_layer    Metal4
set clock_eco_buffers    20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_thread_count  8
set antenna_margin      30
set antenna_diode       sg13g2_antennanp
set antenna_rounds      3
set rcx_rules           $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set eco_setup_margin    0.25
set eco_slew_margin     10
set fill_cells          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
