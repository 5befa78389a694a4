# ====================================================================
# demb_common.tcl
# Constraints shared by every mode
# ====================================================================

# --------------------------------------------------------------------
# Derates
# --------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM and register-file macros have a typical view only, so they
# get twice the derate of the cells to cover the slow and fast corners.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile*]

# --------------------------------------------------------------------
# Port drive and load
# --------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------------
# clk_eng: input stream and power handshake
# --------------------------------------------------------------------

set outside [at_mean_arrival clk_eng]

set_input_delay  {*}$outside -max 355 [get_ports {in_valid in_data[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {in_valid in_data[*]}]
set_output_delay {*}$outside -max 355 [get_ports in_ready]
set_output_delay {*}$outside -min 0   [get_ports in_ready]

set_input_delay  {*}$outside -max 445 [get_ports pwr_req]
set_input_delay  {*}$outside -min 0   [get_ports pwr_req]
set_output_delay {*}$outside -max 445 [get_ports pwr_ack]
set_output_delay {*}$outside -min 0   [get_ports pwr_ack]

# --------------------------------------------------------------------
# clk_wfm: output stream
# --------------------------------------------------------------------

set outside [at_mean_arrival clk_wfm]

set_output_delay {*}$outside -max 555 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$outside -min 0   [get_ports {out_valid out_data[*]}]
set_input_delay  {*}$outside -max 555 [get_ports out_ready]
set_input_delay  {*}$outside -min 0   [get_ports out_ready]

# --------------------------------------------------------------------
# Asynchronous inputs
# --------------------------------------------------------------------

# The resets are asserted asynchronously and released through two-stage
# synchronizers, and dsp_pgood is synchronized in the sequencer. Their
# wires are bounded to one clk_eng period so that the release reaches
# every first stage within one cycle, and hold is not checked because no
# clock launches them.
# dsp_pgood ends on a data pin, which check_setup counts as
# unconstrained without a clocked arrival. The bound below still
# replaces the period on that path.
set_input_delay {*}[at_mean_arrival clk_eng] 0 [get_ports dsp_pgood]
set_max_delay $clk_eng_period -ignore_clock_latency -from [get_ports {rst_eng_n rst_wfm_n dsp_pgood}]
set_false_path -hold -from [get_ports {rst_eng_n rst_wfm_n dsp_pgood}]

# --------------------------------------------------------------------
# Crossings between clk_eng and clk_wfm
# --------------------------------------------------------------------

# The clocks are asynchronous and every crossing passes the output
# FIFO's Gray pointers or its reset handshake into a synchronizer. The
# data path is held to one clk_eng period, so that the bits of a pointer
# arrive within one sampling edge of each other, and hold is not checked.
set_max_delay $clk_eng_period -ignore_clock_latency -from [get_clocks clk_eng] -to [get_clocks clk_wfm]
set_false_path -hold -from [get_clocks clk_eng] -to [get_clocks clk_wfm]
set_max_delay $clk_eng_period -ignore_clock_latency -from [get_clocks clk_wfm] -to [get_clocks clk_eng]
set_false_path -hold -from [get_clocks clk_wfm] -to [get_clocks clk_eng]
