# ====================================================================
# demb_shift.sdc
# Scan shift constraints at 100 MHz
# ====================================================================

# --------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------

# The 1.125 GHz grade's periods, unless the fast grade's file has set
# them before reading this one. They are cleared at the end, so that
# the next file read in the same session starts from this grade again.
if {![info exists clk_eng_period]} {
    set clk_eng_period 888
    set clk_wfm_period 1111
}

create_clock -name clk_eng -period 10000 [get_ports clk_eng]
set_clock_uncertainty -setup 27 [get_clocks clk_eng]
set_clock_uncertainty -hold  8  [get_clocks clk_eng]

create_clock -name clk_wfm -period 10000 [get_ports clk_wfm]
set_clock_uncertainty -setup 33 [get_clocks clk_wfm]
set_clock_uncertainty -hold  8  [get_clocks clk_wfm]

# --------------------------------------------------------------------
# Case analysis
# --------------------------------------------------------------------

# The tester holds test_mode and scan_en high for the whole shift, so
# the clamps are open, the DSP clock runs and every flop takes SI.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] demb_common.tcl]

# --------------------------------------------------------------------
# Scan ports
# --------------------------------------------------------------------

# The tester drives scan_in and strobes scan_out within 4 ns of the
# 10 ns shift cycle, which leaves the chip 6 ns for the path from the
# pin to the first flop and from the last flop through its clamp.
set outside [at_mean_arrival clk_eng]
set engine_scan_in  [lmap i {0 1 2 3 4 5 6 7 8 9 10} {format {scan_in[%d]} $i}]
set engine_scan_out [lmap i {0 1 2 3 4 5 6 7 8 9 10} {format {scan_out[%d]} $i}]

set_input_delay  {*}$outside -max 4000 [get_ports $engine_scan_in]
set_input_delay  {*}$outside -min 0 [get_ports $engine_scan_in]
set_output_delay {*}$outside -max 4000 [get_ports $engine_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $engine_scan_out]

set outside [at_mean_arrival clk_wfm]

set_input_delay  {*}$outside -max 4000 [get_ports {scan_in[11]}]
set_input_delay  {*}$outside -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[11]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[11]}]

unset clk_eng_period clk_wfm_period
