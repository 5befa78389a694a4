# ====================================================================
# wrapper.sdc
# Clocks and loads of the read-back wrapper
# ====================================================================

# The 1.125 GHz grade's periods, unless a fast grade's wrapper file has
# set them before reading this one
if {![info exists clk_eng_period]} {
    set clk_eng_period 888
    set clk_wfm_period 1111
}

create_clock -name clk_eng -period $clk_eng_period [get_ports clk_eng]
create_clock -name clk_wfm -period $clk_wfm_period [get_ports clk_wfm]
set_clock_groups -asynchronous -group clk_eng -group clk_wfm

# The model was written with test and scan shift off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set_load 10 [all_outputs]

# The model's delay arcs are nominal and its setup and hold arcs hold
# the block's derate already, so the top derates the block's cell
# delays as the block's own constraints do.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

unset clk_eng_period clk_wfm_period
