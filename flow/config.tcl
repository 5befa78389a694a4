# ====================================================================
# config.tcl
# Layout settings shared by every stage
# ====================================================================

set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set level        [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "demb"}]
set results_dir  [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/$level"}]
set top_module   demb
set thread_count [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : 4}]

# Constraints, Vt use, lower grid, margins and clock targets of the
# level's clock grade
source [file join [file dirname [info script]] levels $level.tcl]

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
# offset from the core's lower left corner. M5 to M7 are the level's.
set supply_straps [concat $lower_straps {
    M8 horizontal 2.0   1.0   6.0  2.0
    M9 vertical   2.0   1.0   6.0  2.0
}]

# --------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------

set pin_file             [file join [file dirname [info script]] pins.txt]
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

# The kit's delay cells, freed for hold repair alone
set hold_cell_masters        {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

set route_adjustments        {M2 0.50 M3 0.40 M4 0.30 M5 0.20 M6 0.15 M7 0.15}
set route_threads            8
set eco_rounds               3
set filler_masters           {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# --------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------

# Cells of one cluster, in placement order: kind, master, count.
# Regular Vt only, so a metal-only change never moves the SLVT share.
# The always-on mix holds the multiplexers and inverters that the
# trial of the first change used, twice over in the clusters at the
# tracker and the FIFO write port.
set spare_mix_ao {
    flop  SDFHx1_ASAP7_75t_R    2
    nand2 NAND2xp5_ASAP7_75t_R  2
    nand3 NAND3xp33_ASAP7_75t_R 1
    nand4 NAND4xp25_ASAP7_75t_R 1
    nor2  NOR2xp33_ASAP7_75t_R  2
    nor3  NOR3xp33_ASAP7_75t_R  1
    nor4  NOR4xp25_ASAP7_75t_R  1
    aoi21 AOI21xp5_ASAP7_75t_R  1
    aoi22 AOI22xp5_ASAP7_75t_R  4
    oai21 OAI21xp5_ASAP7_75t_R  1
    oai22 OAI22xp5_ASAP7_75t_R  2
    inv   INVx2_ASAP7_75t_R     3
    xnor2 XNOR2xp5_ASAP7_75t_R  1
    buf   BUFx4f_ASAP7_75t_R    1
}
set spare_mix_dsp {
    flop  SDFHx1_ASAP7_75t_R    2
    nand2 NAND2xp5_ASAP7_75t_R  2
    nand3 NAND3xp33_ASAP7_75t_R 1
    nand4 NAND4xp25_ASAP7_75t_R 1
    nor2  NOR2xp33_ASAP7_75t_R  2
    nor3  NOR3xp33_ASAP7_75t_R  1
    nor4  NOR4xp25_ASAP7_75t_R  1
    aoi21 AOI21xp5_ASAP7_75t_R  1
    aoi22 AOI22xp5_ASAP7_75t_R  2
    oai21 OAI21xp5_ASAP7_75t_R  1
    oai22 OAI22xp5_ASAP7_75t_R  2
    inv   INVx2_ASAP7_75t_R     2
    xnor2 XNOR2xp5_ASAP7_75t_R  1
    buf   BUFx4f_ASAP7_75t_R    1
}
set spare_tie_master  TIELOx1_ASAP7_75t_R
set spare_row_width   4.5
set spare_search_dsp  10
set spare_search_ao   2

# Grid of clusters in the DSP fence's logic area (below the macro row),
# in the strip and in the column east of the coefficient macros
set spare_dsp_grid    {5 3}
set spare_strip_grid  {6 2}
set spare_column_rows 4
