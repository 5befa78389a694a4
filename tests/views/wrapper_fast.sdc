# ====================================================================
# wrapper_fast.sdc
# Read-back wrapper clocks of the 1.25 GHz grade
# ====================================================================

set clk_eng_period 800
set clk_wfm_period 1000

source [file join [file dirname [info script]] wrapper.sdc]
