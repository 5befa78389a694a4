# ====================================================================
# demb_fast.tcl
# Settings of the 1.25 GHz grade
# ====================================================================

# --------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------

set mode_constraints {
    func   constraints/demb_fast_func.sdc
    bypass constraints/demb_fast_bypass.sdc
    shift  constraints/demb_fast_shift.sdc
}

# --------------------------------------------------------------------
# Synthesis and placement
# --------------------------------------------------------------------

# SLVT is left to the clock tree
set synthesis_flavours {RVT LVT}
set repair_dont_use    {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}

# The mode matrix's multipliers are denser at this grade. After the tree
# one M2 edge of theirs stood a track over the router's adjusted
# capacity, at 0.62 and at 0.58 alone; a site of padding on each side
# and the lower density together leave none. Two sites made placement
# repair rebuild ten times as many gates (4,269 against 401).
set place_density      0.58
set placement_padding  {u_dsp.u_mm.* 1}

# Placed timing at SS must be within 5% of the 800 ps period
set placed_wns_limit   -40.0

# --------------------------------------------------------------------
# Power grid below M8
# --------------------------------------------------------------------

# M6 straps at 0.416 um (0.288 um at level demb) take VSS at the
# inverse FFT's register file from 2.45% to an estimated 2.33% at this
# grade's power, with no overflow at global route.
set lower_straps {
    M5 vertical   0.408 0.072 5.4  0.300
    M6 horizontal 0.416 0.096 2.7  0.513
    M7 vertical   0.544 0.544 5.4  2.0
}

# --------------------------------------------------------------------
# Repair margins
# --------------------------------------------------------------------

set setup_margin       5

# Hold is set on extracted parasitics after routing, to the 3 ps floor
# plus 9 ps. The largest gap from the flow's extracted hold to
# sign-off's FF corner was 8.1 ps, at the decoder's registers behind
# in_data and in_valid, against 1.8 ps at the 1st percentile of all
# ends. The tree and global-route repairs aim just under 0 ps, so they
# mend the ends that miss on estimates and pad none. At 0 ps and above
# the repair also pads ends that meet narrowly, up to about 10 ps at
# global route, which doubled the hold cells.
set hold_margin        -0.001
set routed_hold_margin 12

# --------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------

# Leaves aim at a slew of 62.5 ps at SS in place of the stock 37.5 ps
# (load ratio 1.0 against 0.6). The tree then built 900 buffers in
# place of 1,233, most of them behind the output FIFO's word gates, and
# the placed cells stay under the grade's goal.
set clock_leaf_load_ratio 1.0

# --------------------------------------------------------------------
# clk_wfm tree
# --------------------------------------------------------------------

# The read gate's branch and the ungated branches ended within 1 ps of
# each other at 130 ps, so no one move lowered the latest sink (run 43).
# Moves that lower the mean late arrival are taken too, and the read
# gate is sized. The skew bound leaves 3 ps for legalization and routing.
set wfm_skew_bound 7.0
set wfm_port_buffer BUFx16f_ASAP7_75t_SL
set wfm_register_reach 60.0
set wfm_mean_moves 1
set wfm_gate_sizes {ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL
                    ICGx5_ASAP7_75t_SL}

# --------------------------------------------------------------------
# Clock targets of the own check
# --------------------------------------------------------------------

# Insertion and skew at SS in ps
set clock_limits {
    clk_eng {310.0 50.0}
    clk_wfm {130.0 10.0}
}

# --------------------------------------------------------------------
# Grid margin after the tree
# --------------------------------------------------------------------

# Second pairs by layer over the macros that the drop map names, drawn
# after the tree so that placement and tree stay as they were routed
set margin_macros {
    M5 {u_dsp.u_fwd.* u_dsp.u_inv.*}
    M7 {u_dsp.*}
}
# Only M5 reaches down to the macro pins on M4, so only its new
# pairs keep clear of the pin columns
set margin_pin_clearance {M5 0.6}
set margin_stack_reach   1.5
