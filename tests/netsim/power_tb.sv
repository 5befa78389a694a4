// ====================================================================
// power_tb.sv
// Four-state DSP power cycle and rail loss on the netlist
// ====================================================================

`timescale 1ns/1ps

module power_tb;

    localparam real ENG_PERIOD   = 0.888;
    localparam real WFM_PERIOD   = 1.111;
    localparam real RESET_LENGTH = 4.0 * WFM_PERIOD;

    localparam int QUEUE_DEPTH = 16384;
    localparam int ACK_LIMIT   = 200;
    localparam int DRAIN_LIMIT = 8000;
    localparam int LOSS_LIMIT  = 3;
    localparam int STALL_LIMIT = 12000;
    localparam int RUN_LIMIT   = 200000;

    localparam bit [31:0] POWER_LOST = 32'h0004_0000;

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
    logic        out_ready = 1'b0;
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

    // DSP nets, DSP state and always-on flops of this netlist
    `include "domains.svh"

    // ----------------------------------------------------------------
    // Bench state
    // ----------------------------------------------------------------

    string test_name;
    real   rail_hold;

    bit [31:0] stimulus_word [QUEUE_DEPTH];
    bit        stimulus_dsp  [QUEUE_DEPTH];
    int        stimulus_head = 0;
    int        stimulus_tail = 0;

    bit [31:0] expect_word [QUEUE_DEPTH];
    bit        expect_dsp  [QUEUE_DEPTH];
    int        expect_head = 0;
    int        expect_tail = 0;

    logic [31:0] case_words [QUEUE_DEPTH];
    logic [31:0] case_count [2];

    int eng_cycle = 0;
    int progress_cycle = 0;
    int records_opened = 0;
    int open_length = 0;
    int open_samples = 0;
    bit record_open = 1'b0;
    int results_received = 0;
    int statuses_received = 0;
    int record_results = 0;

    bit controls_armed = 1'b0;
    bit outputs_armed = 1'b0;
    bit flops_armed = 1'b0;
    int edge_checks = 0;

    logic [AO_FLOPS-1:0] ao_mask = '0;

    bit loss_armed = 1'b0;
    int loss_end = 0;
    int lost_statuses = 0;
    bit lost_seen = 1'b0;
    int ready_low_left = 0;

    task automatic fail(input string reason);
        $display("NETSIM FAIL power %s: %s at %.3f ns (clk_eng cycle %0d)", test_name, reason, $realtime, eng_cycle);
        $fatal(1, "%s", reason);
    endtask

    function automatic bit is_status(input bit [31:0] beat);
        return beat[15:0] == 16'h8000;
    endfunction

    // ----------------------------------------------------------------
    // Cases
    // ----------------------------------------------------------------

    task automatic read_words(input string path, input int count);
        case_words[count - 1] = 32'hx;
        $readmemh(path, case_words);
        if ($isunknown(case_words[count - 1]))
            fail({"short case file ", path});
    endtask

    task automatic add_case(input string name, input bit dsp);
        string folder;
        int    input_count;
        int    expect_count;

        if (!$value$plusargs("cases=%s", folder))
            folder = "tests/cases";
        folder = {folder, "/", name, "/"};
        case_count[0] = 32'hx;
        $readmemh({folder, "count.hex"}, case_count);
        if ($isunknown(case_count[0]))
            fail({"no case files in ", folder});
        input_count = int'(case_count[0]);
        expect_count = int'(case_count[1]);
        if (stimulus_tail + input_count > QUEUE_DEPTH || expect_tail + expect_count > QUEUE_DEPTH)
            fail({"queues too short for case ", name});

        read_words({folder, "input.hex"}, input_count);
        for (int i = 0; i < input_count; i++) begin
            stimulus_word[stimulus_tail] = case_words[i];
            stimulus_dsp[stimulus_tail] = dsp;
            stimulus_tail++;
        end
        read_words({folder, "expect.hex"}, expect_count);
        for (int i = 0; i < expect_count; i++) begin
            expect_word[expect_tail] = case_words[i];
            expect_dsp[expect_tail] = dsp;
            expect_tail++;
        end
        $display("case %s: %0d beats in, %0d expected, %s path", name, input_count, expect_count,
                 dsp ? "DSP" : "bypass");
    endtask

    // ----------------------------------------------------------------
    // Input driver
    // ----------------------------------------------------------------

    // A header is offered only in the power state that gives its record
    // the path its case was written for.
    function automatic bit header_allowed(input int index);
        if (stimulus_word[index][31:24] != 8'h01)
            return 1'b1;
        if (stimulus_dsp[index])
            return pwr_ack === 1'b1 && pwr_req;
        return pwr_ack === 1'b0 && !pwr_req;
    endfunction

    task automatic note_input(input bit [31:0] beat);
        if (beat[31:24] == 8'h01 && !record_open) begin
            records_opened++;
            open_length = int'(beat[15:0]);
            open_samples = 0;
            record_open = open_length != 0;
        end else if (beat[31:24] == 8'h00 && record_open) begin
            open_samples++;
            record_open = open_samples != open_length;
        end
    endtask

    always @(posedge clk_eng) begin
        eng_cycle++;
        if (in_valid === 1'b1 && in_ready === 1'b1) begin
            note_input(in_data);
            stimulus_head++;
            progress_cycle = eng_cycle;
        end
        if (stimulus_head < stimulus_tail && header_allowed(stimulus_head)) begin
            in_valid <= 1'b1;
            in_data <= stimulus_word[stimulus_head];
        end else begin
            in_valid <= 1'b0;
            in_data <= 32'd0;
        end
    end

    // ----------------------------------------------------------------
    // Output monitor
    // ----------------------------------------------------------------

    function automatic int next_status(input int from);
        int index;
        index = from;
        while (index < expect_tail && !is_status(expect_word[index]))
            index++;
        return index;
    endfunction

    // After a rail loss a DSP record may end early. Its status must then
    // carry power_lost, and so must every later DSP record in flight.
    task automatic take_beat(input bit [31:0] beat);
        bit [31:0] expected;
        int        index;

        if (expect_head >= expect_tail)
            fail($sformatf("beat %08h after the expected stream", beat));
        expected = expect_word[expect_head];

        if (loss_armed && expect_dsp[expect_head] && expect_head < loss_end && is_status(beat)) begin
            index = next_status(expect_head);
            if (index >= loss_end)
                fail($sformatf("status %08h with no DSP record left to end", beat));
            if (beat != expect_word[index] && beat != (expect_word[index] | POWER_LOST))
                fail($sformatf("status %08h, expected %08h with or without power_lost", beat, expect_word[index]));
            if ((index != expect_head || lost_seen) && !beat[18])
                fail($sformatf("record %0d ended after the loss without power_lost", beat[30:24]));
            if (beat[18]) begin
                lost_seen = 1'b1;
                lost_statuses++;
                $display("record %0d ended with power_lost after %0d of its %0d results", beat[30:24],
                         record_results, record_results + index - expect_head);
            end
            expect_head = index + 1;
            statuses_received++;
            record_results = 0;
            return;
        end

        if (beat !== expected)
            fail($sformatf("output beat %0d is %08h, expected %08h", expect_head, beat, expected));
        if (is_status(beat)) begin
            statuses_received++;
            record_results = 0;
        end else begin
            results_received++;
            record_results++;
        end
        expect_head++;
    endtask

    always @(posedge clk_wfm) begin
        if (out_valid === 1'b1 && out_ready === 1'b1) begin
            take_beat(out_data);
            progress_cycle = eng_cycle;
        end
        if (ready_low_left > 0) begin
            ready_low_left--;
            out_ready <= 1'b0;
        end else begin
            out_ready <= controls_armed;
        end
    end

    // ----------------------------------------------------------------
    // Unknown values
    // ----------------------------------------------------------------

    // Each output and flop is reported at its first unknown edge only, and
    // the run goes on, so that one run lists all of them.
    int        unknown_faults = 0;
    bit [15:0] port_reported = '0;
    bit [AO_FLOPS-1:0] flop_reported = '0;

    task automatic report_unknown(input string what, input string edge_name);
        $display("NETSIM FAIL power %s: %s unknown at %s, %.3f ns (clk_eng cycle %0d)", test_name, what,
                 edge_name, $realtime, eng_cycle);
        unknown_faults++;
        if ($test$plusargs("first_fault"))
            $fatal(1, "first unknown value");
    endtask

    task automatic check_known(input string edge_name);
        logic [15:0] ports;
        ports = {in_ready, pwr_ack, out_valid, $isunknown(out_data) ? 1'bx : 1'b0, scan_out};
        for (int i = 0; i < 16; i++) begin
            if (port_reported[i] || !$isunknown(ports[i]))
                continue;
            if (i >= 13 ? !controls_armed : !outputs_armed)
                continue;
            port_reported[i] = 1'b1;
            if (i == 15)
                report_unknown("in_ready", edge_name);
            else if (i == 14)
                report_unknown("pwr_ack", edge_name);
            else if (i == 13)
                report_unknown("out_valid", edge_name);
            else if (i == 12)
                report_unknown($sformatf("out_data %h", out_data), edge_name);
            else
                report_unknown($sformatf("scan_out[%0d]", i), edge_name);
        end
        if (flops_armed && $isunknown(ao_state & ao_mask & ~flop_reported)) begin
            for (int i = 0; i < AO_FLOPS; i++) begin
                if (ao_mask[i] && !flop_reported[i] && $isunknown(ao_state[i])) begin
                    flop_reported[i] = 1'b1;
                    if (unknown_faults < 40)
                        report_unknown({"always-on flop ", ao_flop_name(i)}, edge_name);
                    else
                        unknown_faults++;
                end
            end
        end
        edge_checks++;
    endtask

    always @(posedge clk_eng) check_known("clk_eng rise");
    always @(negedge clk_eng) check_known("clk_eng fall");
    always @(posedge clk_wfm) check_known("clk_wfm rise");
    always @(negedge clk_wfm) check_known("clk_wfm fall");

    // Flops still unknown here were never written since reset, so they
    // are left out of the check and counted.
    task automatic arm_flops();
        int unknown;
        unknown = 0;
        for (int i = 0; i < AO_FLOPS; i++) begin
            ao_mask[i] = !$isunknown(ao_state[i]);
            if (!ao_mask[i]) begin
                if (unknown < 4)
                    $display("always-on flop %s unknown before the off interval, not checked", ao_flop_name(i));
                unknown++;
            end
        end
        $display("always-on flops: %0d checked, %0d left out", AO_FLOPS - unknown, unknown);
        outputs_armed = 1'b1;
        flops_armed = 1'b1;
    endtask

    // ----------------------------------------------------------------
    // DSP clock while off
    // ----------------------------------------------------------------

    // The root clock gate is named by its instance, which synthesis and
    // the layout keep, so a netlist without it fails to elaborate.
    wire dsp_clock = dut.\u_dsp_gate.u_icg .GCLK;

    int dsp_clock_edges = 0;
    int dsp_clock_edges_seen = 0;
    int off_cycle = 0;
    int off_cycles_checked = 0;
    bit dsp_off = 1'b0;
    bit ack_was_high = 1'b0;

    always @(posedge dsp_clock) dsp_clock_edges++;

    // The window opens in the cycle after pwr_ack falls. It closes on an
    // engine reset, in test mode, or once pwr_req and dsp_pgood are both
    // high. The gated clock rises in the same time step as clk_eng, so
    // edges are compared at the falling edge.
    always @(negedge clk_eng) begin
        if (dsp_off) begin
            off_cycle++;
            off_cycles_checked++;
            if (dsp_clock_edges != dsp_clock_edges_seen)
                fail($sformatf("DSP clock rose in off cycle %0d, against the power handshake rule 'to off: clamps close, clock stops, reset on'",
                               off_cycle));
        end
        dsp_clock_edges_seen = dsp_clock_edges;

        if (ack_was_high && pwr_ack === 1'b0) begin
            dsp_off = 1'b1;
            off_cycle = 0;
        end
        if (!rst_eng_n || test_mode !== 1'b0 || (pwr_req && dsp_pgood))
            dsp_off = 1'b0;
        ack_was_high = pwr_ack === 1'b1;
    end

    always @(posedge clk_eng) begin
        if (controls_armed && eng_cycle - progress_cycle > STALL_LIMIT)
            fail($sformatf("no beat moved for %0d clk_eng cycles (%0d of %0d in, %0d of %0d out)",
                           STALL_LIMIT, stimulus_head, stimulus_tail, expect_head, expect_tail));
        if (eng_cycle > RUN_LIMIT)
            fail("run exceeded its cycle budget");
    end

    // ----------------------------------------------------------------
    // Steps
    // ----------------------------------------------------------------

    task automatic reset_both();
        #(RESET_LENGTH);
        rst_eng_n = 1'b1;
        rst_wfm_n = 1'b1;
        repeat (4) @(posedge clk_wfm);
        controls_armed = 1'b1;
        progress_cycle = eng_cycle;
    endtask

    // pwr_ack is judged a quarter period after each edge, so the edge
    // that moves it is the one counted
    task automatic wait_ack(input bit level, input int limit, input string what);
        int waited;
        waited = 0;
        while (pwr_ack !== level) begin
            @(posedge clk_eng);
            waited++;
            #(ENG_PERIOD / 4.0);
            if (pwr_ack !== level && waited >= limit)
                fail($sformatf("pwr_ack not %b within %0d clk_eng cycles of %s", level, limit, what));
        end
        $display("pwr_ack %b %0d clk_eng cycles after %s", level, waited, what);
    endtask

    task automatic wait_done(input string what);
        while (stimulus_head < stimulus_tail || expect_head < expect_tail)
            @(posedge clk_eng);
        repeat (100) @(posedge clk_eng);
        $display("%s: all %0d beats matched (%0d results, %0d statuses so far)", what, expect_tail,
                 results_received, statuses_received);
    endtask

    task automatic rail_off();
        dsp_force_unknown();
        dsp_pgood = 1'b0;
        $display("rail off at clk_eng cycle %0d: %0d DSP nets unknown, %0d of them cross into always-on logic",
                 eng_cycle, DSP_FORCED_NETS, DSP_CROSSING_NETS);
    endtask

    // A fresh rail holds no known state, so every DSP flop, latch and
    // memory is set unknown before the nets are released.
    task automatic rail_on();
        dsp_state_unknown();
        dsp_release();
        $display("rail on at clk_eng cycle %0d: %0d DSP state cells unknown", eng_cycle, DSP_STATE_CELLS);
    endtask

    task automatic power_up(input string what);
        @(posedge clk_eng);
        dsp_pgood <= 1'b1;
        pwr_req <= 1'b1;
        wait_ack(1'b1, ACK_LIMIT, what);
    endtask

    // ----------------------------------------------------------------
    // Runs
    // ----------------------------------------------------------------

    // Power cycle: DSP records, an off interval with bypass records and
    // every DSP output unknown, then DSP records again. The rail returns
    // while the output FIFO is full, so the DSP reset must run its own
    // clock.
    task automatic run_cycle();
        power_up("the first request");
        add_case("power_on", 1'b1);
        wait_done("power_on before the off interval");
        arm_flops();

        @(posedge clk_eng);
        pwr_req <= 1'b0;
        wait_ack(1'b0, DRAIN_LIMIT, "the request fell");
        @(posedge clk_eng);
        rail_off();

        add_case("power_off", 1'b0);
        while (records_opened < 4)
            @(posedge clk_eng);
        ready_low_left = 1500;
        repeat (600) @(posedge clk_eng);
        if (stimulus_head == stimulus_tail)
            fail("bypass records ended before the FIFO filled");
        rail_on();
        repeat (10) @(posedge clk_eng);
        power_up("the rail returned with the FIFO full");
        wait_done("power_off during the off interval");

        add_case("power_on", 1'b1);
        wait_done("power_on after the off interval");
    endtask

    // Loss of the rail in mid-record. The rail stays up for the hold
    // time after dsp_pgood falls, and every DSP output is unknown after it.
    task automatic run_loss();
        int base;
        add_case("power_off", 1'b0);
        wait_done("power_off before the request");
        arm_flops();

        power_up("the first request");
        base = records_opened;
        add_case("power_on", 1'b1);
        loss_end = expect_tail;
        while (!(records_opened == base + 2 && open_samples >= 450))
            @(posedge clk_eng);
        arm_flops();
        #0.3;
        dsp_pgood = 1'b0;
        loss_armed = 1'b1;
        $display("dsp_pgood fell in record %0d after %0d of its samples", base + 2, open_samples);
        fork
            begin
                #(rail_hold);
                dsp_force_unknown();
                $display("rail off %.2f ns after dsp_pgood fell: %0d DSP nets unknown", rail_hold, DSP_FORCED_NETS);
            end
        join_none
        wait_ack(1'b0, LOSS_LIMIT, "dsp_pgood fell");
        @(posedge clk_eng);
        pwr_req <= 1'b0;

        add_case("power_off", 1'b0);
        wait_done("records in flight and power_off after the loss");
        if (lost_statuses == 0)
            fail("no status carried power_lost after the loss");
        loss_armed = 1'b0;

        repeat (50) @(posedge clk_eng);
        rail_on();
        repeat (10) @(posedge clk_eng);
        power_up("the rail returned");
        add_case("power_on", 1'b1);
        wait_done("power_on after the loss");
    endtask

    // ----------------------------------------------------------------
    // Main
    // ----------------------------------------------------------------

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "cycle";
        if (!$value$plusargs("rail_hold_ns=%f", rail_hold))
            rail_hold = 10.0;
        reset_both();

        // A case statement on a string takes its first item in the open
        // simulator that runs this bench at the fast grade, so the test is
        // chosen by if-else.
        if (test_name == "cycle")
            run_cycle();
        else if (test_name == "loss")
            run_loss();
        else
            fail({"unknown test ", test_name});

        $display("power %s: %0d edge checks, %0d clk_eng cycles, %0d statuses with power_lost, %0d unknown",
                 test_name, edge_checks, eng_cycle, lost_statuses, unknown_faults);
        $display("power %s: DSP clock held stopped through %0d clk_eng cycles while off", test_name,
                 off_cycles_checked);
        if (off_cycles_checked == 0)
            fail("the DSP clock was never checked while off");
        if (unknown_faults != 0)
            $fatal(1, "NETSIM FAIL power %s: %0d outputs or flops went unknown", test_name, unknown_faults);
        $display("NETSIM PASS power %s", test_name);
        $finish;
    end

endmodule
