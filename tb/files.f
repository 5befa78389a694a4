// ====================================================================
// files.f
// Simulator file list for the testbench
// ====================================================================

--timescale 1ns/1ps
+libext+.v
-y rtl
-y macros
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tb/demb_tb.sv
