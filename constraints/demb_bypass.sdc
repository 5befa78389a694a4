# ====================================================================
# demb_bypass.sdc
# Functional mode constraints, DSP off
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

create_clock -name clk_eng -period $clk_eng_period [get_ports clk_eng]
set_clock_uncertainty -setup 27 [get_clocks clk_eng]
set_clock_uncertainty -hold  8  [get_clocks clk_eng]

create_clock -name clk_wfm -period $clk_wfm_period [get_ports clk_wfm]
set_clock_uncertainty -setup 33 [get_clocks clk_wfm]
set_clock_uncertainty -hold  8  [get_clocks clk_wfm]

# --------------------------------------------------------------------
# Case analysis
# --------------------------------------------------------------------

# Test mode and scan shift are off in functional operation. Both pins
# are held by the tester's board and never change in this mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The DSP rail is off, so the sequencer holds the clamps closed and
# the DSP clock stopped. The clamp enable register is the only register
# behind the clamps' B pins. It is found from them, and its output is
# held at closed, which is 1 on QN because the kit's flops store the
# true value and drive only the complement.
set clamp_enable_register [get_fanin -to [lindex [get_pins u_clamp.*/B] 0] -startpoints_only -only_cells]
foreach pin [get_pins -of_objects $clamp_enable_register -filter "direction == output"] {
    set_case_analysis [expr {[get_property $pin name] eq "QN"}] $pin
}

# With the rail off the DSP root clock gate stays closed.
set_case_analysis 0 [get_pins u_dsp_gate.*/ENA]

source [file join [file dirname [info script]] demb_common.tcl]

# --------------------------------------------------------------------
# Scan ports
# --------------------------------------------------------------------

# With scan_en low the chains carry nothing. The scan ports still get
# a small outside share, since their last and first flops are timed.
set outside [at_mean_arrival clk_eng]
set engine_scan_in  [lmap i {0 1 2 3 4 5 6 7 8 9 10} {format {scan_in[%d]} $i}]
set engine_scan_out [lmap i {0 1 2 3 4 5 6 7 8 9 10} {format {scan_out[%d]} $i}]

set_input_delay  {*}$outside -max 200 [get_ports $engine_scan_in]
set_input_delay  {*}$outside -min 0 [get_ports $engine_scan_in]
set_output_delay {*}$outside -max 200 [get_ports $engine_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $engine_scan_out]

set outside [at_mean_arrival clk_wfm]

set_input_delay  {*}$outside -max 200 [get_ports {scan_in[11]}]
set_input_delay  {*}$outside -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$outside -max 200 [get_ports {scan_out[11]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[11]}]

unset clk_eng_period clk_wfm_period
