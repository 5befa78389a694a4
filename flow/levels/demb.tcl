# ====================================================================
# demb.tcl
# Settings of the 1.125 GHz grade
# ====================================================================

# --------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------

set mode_constraints {
    func   constraints/demb_func.sdc
    bypass constraints/demb_bypass.sdc
    shift  constraints/demb_shift.sdc
}

# --------------------------------------------------------------------
# Synthesis and placement
# --------------------------------------------------------------------

# SLVT is left to the clock tree
set synthesis_flavours {RVT LVT}
set repair_dont_use    {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}

# The mode matrix's 16 by 17 products left one M3 edge of theirs over
# capacity at global route, so they get a site of padding on each side,
# as at the fast grade
set place_density      0.62
set placement_padding  {u_dsp.u_mm.* 1}

# Placed timing at SS must be within 5% of the 888 ps period
set placed_wns_limit   -44.4

# --------------------------------------------------------------------
# Power grid below M8
# --------------------------------------------------------------------

set lower_straps {
    M5 vertical   0.408 0.072 5.4  0.300
    M6 horizontal 0.288 0.096 2.7  0.513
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

# Spare clusters may take a low- or regular-Vt BUFx2 of their own. With
# SLVT sizes alone one cluster stayed 14 ps before the mean on placement
# estimates and 22 ps after routing, which took clk_eng skew to 51.5 ps.
set spare_tap_sizes {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx2_ASAP7_75t_L
                     BUFx2_ASAP7_75t_R}

# --------------------------------------------------------------------
# clk_wfm tree
# --------------------------------------------------------------------

# Moves that lower the mean late arrival are taken too, and the read
# gate is sized, as at the fast grade. Routing moves the sinks apart by
# a few ps, which the trim in the hold stage takes back on extracted
# wires, so the step only keeps the skew under the level's limit.
set wfm_skew_bound 3.0
set wfm_mean_moves 1
set wfm_register_reach 60.0
set wfm_gate_sizes {ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL
                    ICGx5_ASAP7_75t_SL}

# --------------------------------------------------------------------
# Clock targets of the own check
# --------------------------------------------------------------------

# Insertion and skew at SS in ps. clk_wfm is held to its release 1.3
# figures.
set clock_limits {
    clk_eng {310.0 50.0}
    clk_wfm {127.4 3.5}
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
