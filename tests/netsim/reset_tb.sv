// ====================================================================
// reset_tb.sv
// Four-state reset of the netlist from unknown state
// ====================================================================

`timescale 1ns/1ps

module reset_tb;

    localparam real ENG_PERIOD   = 0.888;
    localparam real WFM_PERIOD   = 1.111;
    localparam real RESET_LENGTH = 4.0 * WFM_PERIOD;
    localparam int  IDLE_CYCLES  = 600;

    // ----------------------------------------------------------------
    // Clocks
    // ----------------------------------------------------------------

    logic clk_eng = 1'b0;
    logic clk_wfm = 1'b0;

    always #(ENG_PERIOD / 2.0) clk_eng = ~clk_eng;

    initial begin
        #0.37;
        forever #(WFM_PERIOD / 2.0) clk_wfm = ~clk_wfm;
    end

    // ----------------------------------------------------------------
    // Netlist
    // ----------------------------------------------------------------

    logic        rst_eng_n = 1'b0;
    logic        rst_wfm_n = 1'b0;
    logic        in_valid  = 1'b0;
    logic [31:0] in_data   = 32'd0;
    logic        out_ready = 1'b1;
    logic        pwr_req   = 1'b0;
    logic        dsp_pgood = 1'b0;
    logic        test_mode = 1'b0;
    logic        scan_en   = 1'b0;
    logic [11:0] scan_in   = 12'd0;

    wire         in_ready;
    wire         out_valid;
    wire  [31:0] out_data;
    wire         pwr_ack;
    wire  [11:0] scan_out;

    demb dut (
        .clk_eng   (clk_eng),
        .rst_eng_n (rst_eng_n),
        .in_valid  (in_valid),
        .in_data   (in_data),
        .in_ready  (in_ready),
        .clk_wfm   (clk_wfm),
        .rst_wfm_n (rst_wfm_n),
        .out_valid (out_valid),
        .out_data  (out_data),
        .out_ready (out_ready),
        .pwr_req   (pwr_req),
        .pwr_ack   (pwr_ack),
        .dsp_pgood (dsp_pgood),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // ----------------------------------------------------------------
    // Checks
    // ----------------------------------------------------------------

    int  eng_cycle = 0;
    int  checked_edges = 0;
    int  faults = 0;
    bit  armed = 1'b0;
    bit  eng_reset_checked = 1'b0;

    logic [14:0] reported = '0;

    task automatic fail(input string reason);
        $display("NETSIM FAIL reset: %s at %.3f ns (clk_eng cycle %0d)", reason, $realtime, eng_cycle);
        faults++;
    endtask

    // Each output is reported at its first unknown edge only, so that one
    // run lists every output that fails.
    task automatic check_controls(input string edge_name);
        logic [14:0] controls;
        controls = {in_ready, out_valid, pwr_ack, scan_out};
        for (int i = 0; i < 15; i++) begin
            if ($isunknown(controls[i]) && !reported[i]) begin
                reported[i] = 1'b1;
                fail($sformatf("%s unknown at %s", i == 14 ? "in_ready" : i == 13 ? "out_valid" : i == 12 ? "pwr_ack"
                                                   : $sformatf("scan_out[%0d]", i), edge_name));
            end
        end
        checked_edges++;
    endtask

    always @(posedge clk_eng) begin
        eng_cycle++;
        if (armed)
            check_controls("clk_eng rise");
        if (eng_reset_checked && (in_ready !== 1'b0 || pwr_ack !== 1'b0))
            fail($sformatf("in_ready %b pwr_ack %b while rst_eng_n is low", in_ready, pwr_ack));
    end

    always @(negedge clk_eng) if (armed) check_controls("clk_eng fall");
    always @(posedge clk_wfm) if (armed) check_controls("clk_wfm rise");
    always @(negedge clk_wfm) if (armed) check_controls("clk_wfm fall");

    // ----------------------------------------------------------------
    // Sequence
    // ----------------------------------------------------------------

    // One pulse of the minimum length, started clear of both clock edges
    task automatic reset_pulse(input bit engine, input bit waveform);
        #0.21;
        if (engine)
            rst_eng_n = 1'b0;
        if (waveform)
            rst_wfm_n = 1'b0;
        #0.05;
        eng_reset_checked = engine;
        #(RESET_LENGTH - 0.05);
        rst_eng_n = 1'b1;
        rst_wfm_n = 1'b1;
        eng_reset_checked = 1'b0;
    endtask

    task automatic idle(input string phase);
        armed = 1'b1;
        repeat (IDLE_CYCLES) @(posedge clk_eng);
        if (out_valid !== 1'b0 || in_ready !== 1'b1 || pwr_ack !== 1'b0) begin
            fail($sformatf("after the reset %s: in_ready %b out_valid %b pwr_ack %b, idle values are 1, 0, 0",
                           phase, in_ready, out_valid, pwr_ack));
        end
        $display("reset %s: %0d idle clk_eng cycles checked (in_ready %b out_valid %b pwr_ack %b scan_out %h)",
                 phase, IDLE_CYCLES, in_ready, out_valid, pwr_ack, scan_out);
    endtask

    initial begin
        // both pins low from time zero, state unknown
        #1.0;
        eng_reset_checked = 1'b1;
        #(RESET_LENGTH - 1.0);
        rst_eng_n = 1'b1;
        rst_wfm_n = 1'b1;
        eng_reset_checked = 1'b0;
        idle("of both from unknown state");

        @(posedge clk_wfm);
        reset_pulse(1'b1, 1'b0);
        idle("of clk_eng alone");

        @(posedge clk_wfm);
        reset_pulse(1'b0, 1'b1);
        idle("of clk_wfm alone");

        $display("reset: %0d edge checks, %0d clk_eng cycles, %0d faults", checked_edges, eng_cycle, faults);
        if (faults != 0)
            $fatal(1, "NETSIM FAIL reset");
        $display("NETSIM PASS reset");
        $finish;
    end

endmodule
