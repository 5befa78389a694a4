# ====================================================================
# config.tcl
# Layout settings shared by every stage
# ====================================================================

set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set results_dir  [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/demb"}]
set top_module   demb
set thread_count [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : 4}]

# --------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------

set tech_lef   [file join $platform_dir lef asap7_tech_1x_201209.lef]
set cell_lefs  [list \
    [file join $platform_dir lef asap7sc7p5t_28_R_1x_220121a.lef] \
    [file join $platform_dir lef asap7sc7p5t_28_L_1x_220121a.lef] \
    [file join $platform_dir lef asap7sc7p5t_28_SL_1x_220121a.lef]]
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}

set slow_libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend slow_libs {*}[glob [file join $platform_dir lib NLDM asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]]
    }
    lappend slow_libs [file join $platform_dir lib NLDM asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
foreach master $macro_masters {
    lappend slow_libs [file join $platform_dir lib NLDM $master.lib]
}

# --------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------

set site_name         asap7sc7p5t
set target_utilization 0.54
set utilization_tolerance 0.01
set core_margin       2.16
set frozen_core_width  231.66
set frozen_core_height 154.71
set bump_pitch        40.0
set ao_density        0.50
set scan_master       SDFHx1_ASAP7_75t_R
set plain_flop_masters {DFFHQNx1_ASAP7_75t_R DFFHQNx2_ASAP7_75t_R DFFHQNx3_ASAP7_75t_R
                        DFFHQNx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L}
set scan_masters      {R SDFHx1_ASAP7_75t_R L SDFHx1_ASAP7_75t_L}
set sync_flop_pattern {*stage[12]*}

set dsp_instance   u_dsp
set dsp_region     DSP

set macro_halo     2.0
set pin_channel    9.0
set pin_clearance  0.6
set boundary_gap   0.54
set tap_master     TAPCELL_ASAP7_75t_R
set tap_distance   25

# DSP macros along the north edge, west to east in data-flow order.
# Orientation MY turns the pins east, so each pair shares one channel.
set dsp_macros {
    {fakeregfile_128x64 u_seg.u_overlap    R0}
    {fakeregfile_128x64 u_fwd.u_delay256   MY}
    {fakeregfile_64x64  u_fwd.u_delay128   R0}
    {fakeram_256x64     u_sep.u_bank0      MY}
    {fakeram_256x64     u_sep.u_bank1      R0}
    {fakeram_256x64     u_rep.u_bank0      MY}
    {fakeram_256x64     u_rep.u_bank1      R0}
    {fakeregfile_128x64 u_inv.u_delay256   MY}
    {fakeregfile_64x64  u_inv.u_delay128   R0}
}

# Coefficient sets upright in the always-on column, pins east to the
# region. On their side (R270) their pins had no router access.
set coef_macros {
    {fakeram_256x128 u_coef.u_set0 MY}
    {fakeram_256x128 u_coef.u_set1 MY}
}

# --------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------

# Straps per layer: direction, width, spacing within a pair, pitch and
# offset from the core's lower left corner
set supply_straps {
    M5 vertical   0.408 0.072 5.4  0.300
    M6 horizontal 0.288 0.096 2.7  0.513
    M7 vertical   0.544 0.544 5.4  2.0
    M8 horizontal 2.0   1.0   6.0  2.0
    M9 vertical   2.0   1.0   6.0  2.0
}

# --------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------

set pin_layer_horizontal M4
set pin_layer_vertical   M5
set corner_clock_pin     clk_eng
set corner_reach         3.0
set west_pins  {rst_eng_n in_valid in_data* in_ready}
set east_pins  {clk_wfm rst_wfm_n out_valid out_data* out_ready}
set south_pins {pwr_req pwr_ack dsp_pgood test_mode scan_en scan_in* scan_out*}

# --------------------------------------------------------------------
# Routing and scan
# --------------------------------------------------------------------

set signal_layer_bottom M2
set signal_layer_top    M7
set scan_chain_count    12
set placed_chain_file   [file join $results_dir 3_place_scan_chains.txt]
set scan_chain_file     [file join $results_dir scan_chains.txt]

# --------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------

set place_density      0.62
set slow_corner_wns_limit -44.4

# --------------------------------------------------------------------
# Clock tree, routing and finishing
# --------------------------------------------------------------------

# The kit holds a second, later FF view of the simple RVT cells with
# arcs that the SS view lacks. Only the views of the SS release are read.
set fast_libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend fast_libs {*}[glob [file join $platform_dir lib NLDM asap7sc7p5t_${group}_${vt}_FF_nldm_2\[12\]*.lib.gz]]
    }
    lappend fast_libs [file join $platform_dir lib NLDM asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib]
}
foreach master $macro_masters {
    lappend fast_libs [file join $platform_dir lib NLDM $master.lib]
}

set clock_buffers            {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set clock_root_buffer        BUFx12f_ASAP7_75t_SL
set macro_clock_buffer       BUFx4f_ASAP7_75t_SL
set macro_clock_buffer_sizes {BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
set macro_clock_buffer_cells {*.u_macro.*clk_clock_buffer}
set clock_wire_layer         M5
set clock_trunk_layers       M6-M7
set clock_tree_skew          40
set macro_clock_offset       15
set insertion_limit          350
set skew_limit               80
set setup_margin             5

# Hold repaired to 10 ps was 5.3 ps in the flow's extracted report and
# 0.6 ps at sign-off's fast corner. The margin adds that 4.7 ps gap, so
# sign-off keeps about what the flow's own report shows.
set hold_margin              15

set route_adjustments        {M2 0.50 M3 0.40 M4 0.30 M5 0.20 M6 0.15 M7 0.15}
set route_threads            8
set eco_rounds               3
set filler_masters           {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
