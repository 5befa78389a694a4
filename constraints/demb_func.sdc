# ====================================================================
# demb_func.sdc
# Functional mode constraints, DSP on
# ====================================================================

# --------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------

create_clock -name clk_eng -period 888 [get_ports clk_eng]
set_clock_uncertainty -setup 27 [get_clocks clk_eng]
set_clock_uncertainty -hold  8  [get_clocks clk_eng]

create_clock -name clk_wfm -period 1111 [get_ports clk_wfm]
set_clock_uncertainty -setup 33 [get_clocks clk_wfm]
set_clock_uncertainty -hold  8  [get_clocks clk_wfm]

# --------------------------------------------------------------------
# Case analysis
# --------------------------------------------------------------------

# Test mode and scan shift are off in functional operation. Both pins
# are held by the tester's board and never change in this mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] demb_common.tcl]

# --------------------------------------------------------------------
# Scan ports
# --------------------------------------------------------------------

# With scan_en low the chains carry nothing, so the scan ports get no
# outside share and only keep their paths constrained.
set outside [at_mean_arrival clk_eng]
set engine_scan_in  [lmap i {0 1 2 3 4 5 6 7 8 9 10} {format {scan_in[%d]} $i}]
set engine_scan_out [lmap i {0 1 2 3 4 5 6 7 8 9 10} {format {scan_out[%d]} $i}]

set_input_delay  {*}$outside -max 0 [get_ports $engine_scan_in]
set_input_delay  {*}$outside -min 0 [get_ports $engine_scan_in]
set_output_delay {*}$outside -max 0 [get_ports $engine_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $engine_scan_out]

set outside [at_mean_arrival clk_wfm]

set_input_delay  {*}$outside -max 0 [get_ports {scan_in[11]}]
set_input_delay  {*}$outside -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$outside -max 0 [get_ports {scan_out[11]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[11]}]
