# ====================================================================
# demb_fast_func.sdc
# Functional mode constraints of the 1.25 GHz grade
# ====================================================================

# clk_eng at 1.25 GHz and clk_wfm at 1.0 GHz, read by the mode's own
# constraints
set clk_eng_period 800
set clk_wfm_period 1000

source [file join [file dirname [info script]] demb_func.sdc]
