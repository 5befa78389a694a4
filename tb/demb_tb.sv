// ====================================================================
// demb_tb.sv
// Self-checking top-level testbench
// ====================================================================

`timescale 1ns/1ps

module demb_tb;

    // ----------------------------------------------------------------
    // Sizes and limits
    // ----------------------------------------------------------------

    localparam int QUEUE_DEPTH  = 65536;
    localparam int CASE_DEPTH   = 32768;
    localparam int RECORD_DEPTH = 4096;
    localparam int SEGMENT      = 384;

    localparam bit [31:0] POWER_LOST = 32'h0004_0000;
    localparam bit [31:0] RESERVED   = 32'h80E0_0000;

    localparam int DSP_LATENCY    = 4000;
    localparam int BYPASS_LATENCY = 200;
    localparam int STALL_LIMIT    = 12000;
    localparam int RUN_LIMIT      = 250000;

    // The power-down check allows this many beats of the record still
    // to be inside the output FIFO and its output register when pwr_ack
    // falls, because the port cannot see into the FIFO.
    localparam int FIFO_SLACK = 136;

    // Throughput window, counted in results of the first record
    localparam int FIGURE_FIRST_SEGMENT = 8;
    localparam int FIGURE_LAST_SEGMENT  = 56;

    localparam int MODE_EXACT  = 0;
    localparam int MODE_RESYNC = 1;

    // ----------------------------------------------------------------
    // Clocks
    // ----------------------------------------------------------------

    real eng_period;
    real wfm_period;
    real reset_length;
    real eng_first_edge;
    real wfm_first_edge;

    logic clk_eng;
    logic clk_wfm;

    initial begin
        eng_period = 0.888;
        wfm_period = 1.111;
        if (!$value$plusargs("period_ns=%f", eng_period))
            eng_period = 0.888;
        reset_length = (eng_period > wfm_period) ? 4.0 * eng_period : 4.0 * wfm_period;
        eng_first_edge = 0.1 + eng_period / 2.0;
        wfm_first_edge = 0.37 + wfm_period / 2.0;
    end

    // Each edge is placed from the start time, so rounding to the time
    // precision never accumulates into a drift of the clock phase.
    initial begin
        int edges;
        clk_eng = 1'b0;
        edges = 0;
        #0.1;
        forever begin
            edges++;
            #(0.1 + edges * eng_period / 2.0 - $realtime);
            clk_eng = ~clk_eng;
        end
    end

    initial begin
        int edges;
        clk_wfm = 1'b0;
        edges = 0;
        #0.37;
        forever begin
            edges++;
            #(0.37 + edges * wfm_period / 2.0 - $realtime);
            clk_wfm = ~clk_wfm;
        end
    end

    // ----------------------------------------------------------------
    // Device under test
    // ----------------------------------------------------------------

    logic        rst_eng_n;
    logic        rst_wfm_n;
    logic        in_valid;
    logic [31:0] in_data;
    logic        out_ready;
    logic        pwr_req;
    logic        dsp_pgood;
    logic        test_mode;
    logic        scan_en;
    logic [11:0] scan_in;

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
    // Bench state
    // ----------------------------------------------------------------

    string test_name;

    // stimulus queue
    bit [31:0] stimulus_word [0:QUEUE_DEPTH-1];
    bit        stimulus_dsp  [0:QUEUE_DEPTH-1];
    int        stimulus_head;
    int        stimulus_tail;
    int        stimulus_limit;

    // expected output queue
    bit [31:0] expect_word [0:QUEUE_DEPTH-1];
    bit        expect_dsp  [0:QUEUE_DEPTH-1];
    int        expect_head;
    int        expect_tail;

    // case files
    logic [31:0] case_input  [0:CASE_DEPTH-1];
    logic [31:0] case_expect [0:CASE_DEPTH-1];
    logic [31:0] case_count  [0:1];

    // cycle counts
    int eng_cycle;
    int wfm_cycle;
    int beats_sent;
    int worst_latency;
    int progress_cycle;

    // reset tracking
    bit checks_armed;
    int eng_edges_since_release;
    int eng_edges_since_both;
    int wfm_edges_since_both;

    // power request age in clk_eng cycles
    int request_high_cycles;
    int request_low_cycles;

    // input record tracking
    int records_opened;
    bit record_open;
    int open_length;
    int open_samples;
    int record_end_cycle [0:RECORD_DEPTH-1];
    int records_ended;

    // input pacing
    bit mid_segment_gaps;
    bit random_gaps;
    int gap_record;
    int gap_sample;

    // output pacing
    bit random_ready;
    int ready_low_left;

    // output parsing
    int check_mode;
    int beats_received;
    int results_received;
    int statuses_received;
    int record_results;
    bit latency_checks;

    // power-loss tolerance
    bit loss_armed;
    int tolerant_end;
    int lost_statuses;

    // resynchronization after a clk_wfm reset
    int candidate_position [0:15];
    int candidate_count;
    bit candidate_started;

    // power-down watch
    bit ack_watch;
    int ack_status_index;
    int ack_status_cycle;
    bit ack_fall_seen;

    // throughput figure
    int figure_start_cycle;
    int figure_end_cycle;

    bit [31:0] random_state;

    initial begin
        stimulus_head = 0;
        stimulus_tail = 0;
        stimulus_limit = QUEUE_DEPTH;
        expect_head = 0;
        expect_tail = 0;
        eng_cycle = 0;
        wfm_cycle = 0;
        beats_sent = 0;
        worst_latency = 0;
        progress_cycle = 0;
        checks_armed = 1'b0;
        eng_edges_since_release = 0;
        eng_edges_since_both = 0;
        wfm_edges_since_both = 0;
        request_high_cycles = 0;
        request_low_cycles = 0;
        records_opened = 0;
        record_open = 1'b0;
        open_length = 0;
        open_samples = 0;
        records_ended = 0;
        mid_segment_gaps = 1'b0;
        random_gaps = 1'b0;
        gap_record = -1;
        gap_sample = -1;
        random_ready = 1'b0;
        ready_low_left = 0;
        check_mode = MODE_EXACT;
        beats_received = 0;
        results_received = 0;
        statuses_received = 0;
        record_results = 0;
        latency_checks = 1'b0;
        loss_armed = 1'b0;
        tolerant_end = 0;
        lost_statuses = 0;
        candidate_count = 0;
        candidate_started = 1'b0;
        ack_watch = 1'b0;
        ack_status_index = 0;
        ack_status_cycle = -1;
        ack_fall_seen = 1'b0;
        figure_start_cycle = -1;
        figure_end_cycle = -1;
        random_state = 32'h2545_f491;

        rst_eng_n = 1'b0;
        rst_wfm_n = 1'b0;
        in_valid = 1'b0;
        in_data = 32'd0;
        out_ready = 1'b0;
        pwr_req = 1'b0;
        dsp_pgood = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = 12'd0;
    end

    // ----------------------------------------------------------------
    // Common helpers
    // ----------------------------------------------------------------

    task automatic fail(input string reason);
        $display("BENCH FAIL %s (clk_eng cycle %0d)", reason, eng_cycle);
        $fatal(1, "%s", reason);
    endtask

    function automatic bit [31:0] next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic bit is_status(input bit [31:0] beat);
        return beat[15:0] == 16'h8000;
    endfunction

    // Reset pins are kept 20 ps away from every clock edge, so that their
    // order against the edge does not depend on the simulator.
    function automatic bit near_edge(input real at);
        real eng_phase;
        real wfm_phase;
        eng_phase = at - eng_first_edge;
        eng_phase = eng_phase - eng_period * $floor(eng_phase / eng_period);
        wfm_phase = at - wfm_first_edge;
        wfm_phase = wfm_phase - wfm_period * $floor(wfm_phase / wfm_period);
        return eng_phase < 0.02 || eng_phase > eng_period - 0.02
            || wfm_phase < 0.02 || wfm_phase > wfm_period - 0.02;
    endfunction

    task automatic eng_cycles(input int count);
        repeat (count) @(posedge clk_eng);
    endtask

    task automatic wfm_cycles(input int count);
        repeat (count) @(posedge clk_wfm);
    endtask

    // ----------------------------------------------------------------
    // Case loading
    // ----------------------------------------------------------------

    task automatic clear_queues();
        stimulus_head = 0;
        stimulus_tail = 0;
        stimulus_limit = QUEUE_DEPTH;
        expect_head = 0;
        expect_tail = 0;
        records_opened = 0;
        record_open = 1'b0;
        records_ended = 0;
        statuses_received = 0;
        record_results = 0;
        check_mode = MODE_EXACT;
    endtask

    task automatic append_case(input string name, input bit dsp, output int first_input,
                               output int first_expect);
        string folder;
        int    handle;
        int    input_count;
        int    expect_count;

        folder = {"tests/cases/", name, "/"};
        handle = $fopen({folder, "count.hex"}, "r");
        if (handle == 0)
            fail({"case files missing: ", folder});
        $fclose(handle);

        case_count[0] = 32'hx;
        case_count[1] = 32'hx;
        $readmemh({folder, "count.hex"}, case_count);
        if ($isunknown(case_count[0]) || $isunknown(case_count[1]))
            fail({"unreadable count.hex in ", folder});
        input_count = int'(case_count[0]);
        expect_count = int'(case_count[1]);
        if (input_count < 1 || input_count > CASE_DEPTH || expect_count < 1 || expect_count > CASE_DEPTH)
            fail($sformatf("case %s has %0d input and %0d expected beats", name, input_count, expect_count));

        // start both queues afresh once they have drained
        if (stimulus_head == stimulus_tail) begin
            stimulus_head = 0;
            stimulus_tail = 0;
            stimulus_limit = QUEUE_DEPTH;
        end
        if (expect_head == expect_tail) begin
            expect_head = 0;
            expect_tail = 0;
        end
        if (stimulus_tail + input_count > QUEUE_DEPTH || expect_tail + expect_count > QUEUE_DEPTH)
            fail($sformatf("queue overflow appending case %s", name));

        case_input[input_count - 1] = 32'hx;
        case_expect[expect_count - 1] = 32'hx;
        $readmemh({folder, "input.hex"}, case_input);
        $readmemh({folder, "expect.hex"}, case_expect);
        if ($isunknown(case_input[input_count - 1]) || $isunknown(case_expect[expect_count - 1]))
            fail($sformatf("case %s is shorter than its count.hex", name));
        if (!is_status(case_expect[expect_count - 1]))
            fail($sformatf("case %s does not end with a status beat", name));

        first_input = stimulus_tail;
        first_expect = expect_tail;
        for (int i = 0; i < input_count; i++) begin
            stimulus_word[stimulus_tail] = case_input[i];
            stimulus_dsp[stimulus_tail] = dsp;
            stimulus_tail++;
        end
        for (int i = 0; i < expect_count; i++) begin
            expect_word[expect_tail] = case_expect[i];
            expect_dsp[expect_tail] = dsp;
            expect_tail++;
        end
    endtask

    task automatic add_case(input string name, input bit dsp);
        int first_input;
        int first_expect;
        append_case(name, dsp, first_input, first_expect);
    endtask

    // ----------------------------------------------------------------
    // Input driver on clk_eng
    // ----------------------------------------------------------------

    // Record headers are held back until the power state gives the
    // record the path that its case was generated for.
    function automatic bit header_allowed(input int index);
        if (stimulus_word[index][31:24] != 8'h01)
            return 1'b1;
        if (stimulus_dsp[index])
            return pwr_ack === 1'b1 && pwr_req && request_high_cycles >= 8;
        return pwr_ack === 1'b0 || (!pwr_req && request_low_cycles >= 8);
    endfunction

    function automatic bit take_gap(input int index);
        bit sample;
        sample = stimulus_word[index][31:24] == 8'h00 && record_open;
        if (mid_segment_gaps && sample) begin
            if ((open_samples % SEGMENT == 100 || open_samples % SEGMENT == 250)
                && !(gap_record == records_opened && gap_sample == open_samples)) begin
                gap_record = records_opened;
                gap_sample = open_samples;
                return 1'b1;
            end
        end
        if (random_gaps && next_random() % 8 == 0)
            return 1'b1;
        return 1'b0;
    endfunction

    task automatic note_input(input bit [31:0] beat);
        if (beat[31:24] == 8'h01 && !record_open) begin
            records_opened++;
            open_length = int'(beat[15:0]);
            open_samples = 0;
            if (open_length == 0) begin
                record_end_cycle[records_ended % RECORD_DEPTH] = eng_cycle;
                records_ended++;
            end else begin
                record_open = 1'b1;
            end
        end else if (beat[31:24] == 8'h00 && record_open) begin
            open_samples++;
            if (open_samples == open_length) begin
                record_open = 1'b0;
                record_end_cycle[records_ended % RECORD_DEPTH] = eng_cycle;
                records_ended++;
            end
        end
    endtask

    always @(posedge clk_eng) begin
        bit eng_in_reset;

        eng_cycle++;
        eng_in_reset = !rst_eng_n || eng_edges_since_release < 2;

        // no transfer into logic in reset
        if (checks_armed && eng_in_reset) begin
            if (in_ready !== 1'b0)
                fail($sformatf("in_ready not low while the clk_eng side is in reset (rst_eng_n %b, %0d edges after release)",
                               rst_eng_n, eng_edges_since_release));
            if (pwr_ack !== 1'b0)
                fail($sformatf("pwr_ack not low while the clk_eng side is in reset (rst_eng_n %b, %0d edges after release)",
                               rst_eng_n, eng_edges_since_release));
        end

        // accepted beat
        if (in_valid === 1'b1 && in_ready === 1'b1) begin
            if (stimulus_head >= stimulus_tail)
                fail("input beat accepted with nothing offered");
            note_input(in_data);
            stimulus_head++;
            beats_sent++;
            progress_cycle = eng_cycle;
        end

        // reset and power request ages
        if (!rst_eng_n)
            eng_edges_since_release = 0;
        else if (eng_edges_since_release < 8)
            eng_edges_since_release++;
        if (!rst_eng_n || !rst_wfm_n)
            eng_edges_since_both = 0;
        else if (eng_edges_since_both < 8)
            eng_edges_since_both++;
        if (pwr_req) begin
            request_high_cycles++;
            request_low_cycles = 0;
        end else begin
            request_low_cycles++;
            request_high_cycles = 0;
        end

        // next beat
        if (stimulus_head < stimulus_tail && stimulus_head < stimulus_limit && header_allowed(stimulus_head)
            && !take_gap(stimulus_head)) begin
            in_valid <= 1'b1;
            in_data <= stimulus_word[stimulus_head];
        end else begin
            in_valid <= 1'b0;
            in_data <= 32'd0;
        end
    end

    // ----------------------------------------------------------------
    // Output monitor on clk_wfm
    // ----------------------------------------------------------------

    task automatic check_status_fields(input bit [31:0] beat, input bit dsp);
        if ((beat & RESERVED) != 0)
            fail($sformatf("status %08h has reserved bits set", beat));
        if (beat[20] != dsp)
            fail($sformatf("status %08h of record %0d has dsp=%0d, path is %s", beat, beat[30:24],
                           beat[20], dsp ? "DSP" : "bypass"));
    endtask

    task automatic check_latency(input bit [31:0] beat);
        int latency;
        int limit;
        if (!latency_checks)
            return;
        if (statuses_received >= records_ended)
            fail($sformatf("status of record %0d left before its last sample beat", beat[30:24]));
        latency = eng_cycle - record_end_cycle[statuses_received % RECORD_DEPTH];
        limit = beat[20] ? DSP_LATENCY : BYPASS_LATENCY;
        if (latency > worst_latency)
            worst_latency = latency;
        if (latency > limit)
            fail($sformatf("status of record %0d left %0d clk_eng cycles after its last sample beat (limit %0d)",
                           beat[30:24], latency, limit));
    endtask

    function automatic int next_status_index(input int from);
        int index;
        index = from;
        while (index < expect_tail && !is_status(expect_word[index]))
            index++;
        return index;
    endfunction

    task automatic note_figure();
        if (statuses_received != 0)
            return;
        if (record_results == FIGURE_FIRST_SEGMENT * SEGMENT - 64)
            figure_start_cycle = eng_cycle;
        if (record_results == FIGURE_LAST_SEGMENT * SEGMENT - 64)
            figure_end_cycle = eng_cycle;
    endtask

    task automatic exact_beat(input bit [31:0] beat);
        bit [31:0] expected;
        bit        dsp;
        int        index;

        if (expect_head >= expect_tail)
            fail($sformatf("unexpected output beat %08h after the expected stream", beat));
        expected = expect_word[expect_head];
        dsp = expect_dsp[expect_head];

        // A record cut short by a loss of VDD_DSP ends early with power_lost.
        if (loss_armed && dsp && expect_head < tolerant_end) begin
            if (is_status(beat)) begin
                index = next_status_index(expect_head);
                if (index >= tolerant_end)
                    fail($sformatf("status %08h with no DSP record left to end", beat));
                if (beat != expect_word[index] && beat != (expect_word[index] | POWER_LOST))
                    fail($sformatf("status %08h after power loss, expected %08h with power_lost",
                                   beat, expect_word[index]));
                if (index != expect_head && !beat[18])
                    fail($sformatf("record %0d ended short without power_lost", beat[30:24]));
                if (beat[18])
                    lost_statuses++;
                check_status_fields(beat, dsp);
                expect_head = index + 1;
                return;
            end
            if (is_status(expected))
                fail($sformatf("result %08h where status %08h was expected", beat, expected));
        end

        if (beat != expected)
            fail($sformatf("output beat %0d is %08h, expected %08h (record %0d of the stream, result %0d)",
                           expect_head, beat, expected, statuses_received + 1, record_results));
        if (is_status(beat)) begin
            check_status_fields(beat, dsp);
            check_latency(beat);
        end else begin
            note_figure();
        end
        if (ack_watch && expect_head == ack_status_index)
            ack_status_cycle = eng_cycle;
        expect_head++;
    endtask

    // After a clk_wfm reset the stream resumes inside the expected one.
    // Every position that matches the first result is followed until
    // one path reaches the next status.
    task automatic resync_beat(input bit [31:0] beat);
        int index;
        int kept;

        if (!candidate_started) begin
            candidate_started = 1'b1;
            candidate_count = 0;
            if (is_status(beat)) begin
                index = next_status_index(expect_head);
                if (index >= expect_tail || expect_word[index] != beat)
                    fail($sformatf("status %08h after clk_wfm reset matches no expected status", beat));
                expect_head = index + 1;
                check_mode = MODE_EXACT;
                return;
            end
            for (index = expect_head; index < expect_tail && candidate_count < 16; index++) begin
                if (expect_word[index] == beat) begin
                    candidate_position[candidate_count] = index + 1;
                    candidate_count++;
                end
            end
            if (candidate_count == 0)
                fail($sformatf("result %08h after clk_wfm reset is not in the expected stream", beat));
            return;
        end

        kept = 0;
        for (int i = 0; i < candidate_count; i++) begin
            index = candidate_position[i];
            if (index < expect_tail && expect_word[index] == beat) begin
                candidate_position[kept] = index + 1;
                kept++;
            end
        end
        candidate_count = kept;
        if (candidate_count == 0)
            fail($sformatf("beat %08h after clk_wfm reset breaks the resumed record", beat));
        if (is_status(beat)) begin
            check_status_fields(beat, expect_dsp[candidate_position[0] - 1]);
            expect_head = candidate_position[0];
            check_mode = MODE_EXACT;
        end
    endtask

    task automatic take_beat(input bit [31:0] beat);
        beats_received++;
        progress_cycle = eng_cycle;
        if (check_mode == MODE_RESYNC)
            resync_beat(beat);
        else
            exact_beat(beat);
        if (is_status(beat)) begin
            statuses_received++;
            record_results = 0;
        end else begin
            results_received++;
            record_results++;
        end
    endtask

    always @(posedge clk_wfm) begin
        bit fifo_in_reset;

        wfm_cycle++;
        fifo_in_reset = !rst_eng_n || !rst_wfm_n || wfm_edges_since_both < 2 || eng_edges_since_both < 2;

        // no transfer out of a FIFO in reset
        if (checks_armed && fifo_in_reset && out_valid !== 1'b0)
            fail($sformatf("out_valid not low while the output FIFO is in reset (pins %b%b, %0d clk_wfm and %0d clk_eng edges after release)",
                           rst_eng_n, rst_wfm_n, wfm_edges_since_both, eng_edges_since_both));

        if (checks_armed && out_valid === 1'b1 && out_ready === 1'b1)
            take_beat(out_data);

        if (!rst_eng_n || !rst_wfm_n)
            wfm_edges_since_both = 0;
        else if (wfm_edges_since_both < 8)
            wfm_edges_since_both++;

        // next ready
        if (!checks_armed) begin
            out_ready <= 1'b0;
        end else if (ready_low_left > 0) begin
            ready_low_left--;
            out_ready <= 1'b0;
        end else if (random_ready) begin
            out_ready <= next_random() % 8 < 5;
        end else begin
            out_ready <= 1'b1;
        end
    end

    // ----------------------------------------------------------------
    // Unknown outputs and watchdog
    // ----------------------------------------------------------------

    task automatic check_known(input string where);
        if ($isunknown({in_ready, pwr_ack, out_valid, out_data, scan_out}))
            fail($sformatf("output unknown at %s: in_ready %b pwr_ack %b out_valid %b out_data %h scan_out %h",
                           where, in_ready, pwr_ack, out_valid, out_data, scan_out));
    endtask

    always @(posedge clk_eng) if (checks_armed) check_known("clk_eng rise");
    always @(negedge clk_eng) if (checks_armed) check_known("clk_eng fall");
    always @(posedge clk_wfm) if (checks_armed) check_known("clk_wfm rise");
    always @(negedge clk_wfm) if (checks_armed) check_known("clk_wfm fall");

    always @(posedge clk_eng) begin
        if (checks_armed && eng_cycle - progress_cycle > STALL_LIMIT)
            fail($sformatf("no beat moved for %0d clk_eng cycles (%0d of %0d beats in, %0d of %0d out)",
                           STALL_LIMIT, stimulus_head, stimulus_tail, expect_head, expect_tail));
        if (eng_cycle > RUN_LIMIT)
            fail("run exceeded its cycle budget");
    end

    // ----------------------------------------------------------------
    // Power-down watch
    // ----------------------------------------------------------------

    // Armed when pwr_req falls with DSP records in flight. pwr_ack must
    // stay high until the last status of those records has left, and
    // then fall.
    always @(posedge clk_eng) begin
        if (ack_watch && !ack_fall_seen && pwr_ack === 1'b0) begin
            ack_fall_seen = 1'b1;
            if (expect_head + FIFO_SLACK <= ack_status_index)
                fail($sformatf("pwr_ack fell with %0d beats of the draining records still to come",
                               ack_status_index + 1 - expect_head));
        end
        if (ack_watch && !ack_fall_seen && ack_status_cycle >= 0 && eng_cycle - ack_status_cycle > 64)
            fail("pwr_ack still high 64 clk_eng cycles after the last DSP status left");
    end

    // ----------------------------------------------------------------
    // Sequences
    // ----------------------------------------------------------------

    task automatic first_reset();
        real release_time;
        rst_eng_n = 1'b0;
        rst_wfm_n = 1'b0;
        wfm_cycles(10);
        release_time = $realtime + 0.2;
        while (near_edge(release_time))
            release_time = release_time + 0.013;
        #(release_time - $realtime);
        rst_eng_n = 1'b1;
        rst_wfm_n = 1'b1;
        eng_cycles(4);
        wfm_cycles(4);
        @(posedge clk_eng);
        checks_armed = 1'b1;
        progress_cycle = eng_cycle;
    endtask

    task automatic power_up();
        int waited;
        @(posedge clk_eng);
        pwr_req <= 1'b1;
        dsp_pgood <= 1'b1;
        waited = 0;
        do begin
            @(posedge clk_eng);
            waited++;
            if (waited > 200)
                fail("pwr_ack did not rise within 200 clk_eng cycles of the power request");
        end while (pwr_ack !== 1'b1);
        progress_cycle = eng_cycle;
    endtask

    task automatic wait_ack_low(input int limit);
        int waited;
        waited = 0;
        while (pwr_ack !== 1'b0) begin
            @(posedge clk_eng);
            waited++;
            if (waited > limit)
                fail($sformatf("pwr_ack did not fall within %0d clk_eng cycles", limit));
        end
    endtask

    task automatic hold_ack(input bit level, input int count);
        repeat (count) begin
            @(posedge clk_eng);
            if (pwr_ack !== level)
                fail($sformatf("pwr_ack changed to %b in the sequencer's %s state", pwr_ack,
                               level ? "drain" : "wait"));
        end
    endtask

    task automatic wait_results(input int count);
        int target;
        target = results_received + count;
        while (results_received < target)
            @(posedge clk_wfm);
    endtask

    task automatic wait_open_record(input int record, input int samples);
        while (!(records_opened >= record && (records_opened > record || !record_open
                                              || open_samples >= samples)))
            @(posedge clk_eng);
    endtask

    function automatic int second_header(input int from);
        int headers;
        headers = 0;
        for (int i = from; i < stimulus_tail; i++) begin
            if (stimulus_word[i][31:24] == 8'h01) begin
                headers++;
                if (headers == 2)
                    return i;
            end
        end
        return stimulus_tail;
    endfunction

    task automatic wait_done();
        while (stimulus_head < stimulus_tail || expect_head < expect_tail)
            @(posedge clk_eng);
        eng_cycles(300);
        if (check_mode != MODE_EXACT)
            fail("stream ended before the consumer resynchronized");
    endtask

    // One reset pulse at its minimum length, placed an offset after a
    // clk_wfm edge. A clk_eng reset abandons the case in progress and
    // offers the next case from the moment the pins fall.
    task automatic reset_pulse(input bit engine, input bit waveform, input real offset,
                               input string next_case, input bit next_dsp);
        real start;

        @(posedge clk_wfm);
        start = $realtime + offset;
        while (near_edge(start) || near_edge(start + reset_length))
            start = start + 0.013;
        #(start - $realtime);

        if (engine)
            rst_eng_n = 1'b0;
        if (waveform)
            rst_wfm_n = 1'b0;
        if (engine) begin
            clear_queues();
            add_case(next_case, next_dsp);
        end else begin
            check_mode = MODE_RESYNC;
            candidate_started = 1'b0;
        end

        #(reset_length);
        rst_eng_n = 1'b1;
        rst_wfm_n = 1'b1;
    endtask

    task automatic reset_run(input bit engine, input bit waveform, input int steps);
        real step;

        // DSP traffic
        power_up();
        add_case("basic", 1'b1);
        wait_results(100);
        reset_pulse(engine, waveform, 0.05, "basic", 1'b1);
        if (!engine) begin
            wait_done();
            add_case("basic", 1'b1);
        end
        wait_done();

        // bypass traffic, sweeping the reset across the clock crossing
        @(posedge clk_eng);
        pwr_req <= 1'b0;
        wait_ack_low(8000);
        step = wfm_period / 6.0;
        for (int i = 0; i < steps; i++) begin
            add_case("bypass", 1'b0);
            wait_results(300);
            reset_pulse(engine, waveform, 0.05 + step * i, "bypass", 1'b0);
            if (!engine) begin
                wait_done();
                add_case("bypass", 1'b0);
            end
            wait_done();
        end
    endtask

    // ----------------------------------------------------------------
    // Runs
    // ----------------------------------------------------------------

    task automatic run_workload();
        real figure;
        latency_checks = 1'b1;
        power_up();
        add_case("workload", 1'b1);
        wait_done();
        if (figure_start_cycle < 0 || figure_end_cycle <= figure_start_cycle)
            fail("workload record too short for the throughput window");
        figure = 1000.0 * (FIGURE_LAST_SEGMENT - FIGURE_FIRST_SEGMENT) * SEGMENT
               / (figure_end_cycle - figure_start_cycle);
        $display("FIGURE samples_per_kcycle %.1f", figure);
    endtask

    task automatic run_backpressure();
        random_ready = 1'b1;
        power_up();
        add_case("basic", 1'b1);
        wait_results(300);
        ready_low_left = 2000;
        wait_done();
    endtask

    task automatic run_gaps();
        mid_segment_gaps = 1'b1;
        random_gaps = 1'b1;
        latency_checks = 1'b1;
        power_up();
        add_case("basic", 1'b1);
        wait_done();
    endtask

    task automatic run_idle_end();
        latency_checks = 1'b1;
        power_up();
        add_case("basic", 1'b1);
        wait_done();
    endtask

    task automatic run_coef_race();
        power_up();
        add_case("coef_race", 1'b1);
        wait_results(400);
        ready_low_left = 2000;
        wait_done();
    endtask

    task automatic run_packets();
        latency_checks = 1'b1;
        power_up();
        add_case("short", 1'b1);
        add_case("malformed", 1'b1);
        wait_done();
    endtask

    task automatic run_bypass();
        latency_checks = 1'b1;
        eng_cycles(8);
        add_case("bypass", 1'b0);
        wait_done();
        if (pwr_ack !== 1'b0)
            fail("pwr_ack high without a power request");
    endtask

    task automatic run_power();
        int first_input;
        int first_expect;
        int base;

        // drop the request in the second record's samples
        power_up();
        base = records_opened;
        add_case("power_on", 1'b1);
        ack_status_index = expect_tail - 1;
        add_case("power_off", 1'b0);
        wait_open_record(base + 2, 450);
        @(posedge clk_eng);
        pwr_req <= 1'b0;
        ack_status_cycle = -1;
        ack_fall_seen = 1'b0;
        ack_watch = 1'b1;
        wait_done();
        if (!ack_fall_seen)
            fail("pwr_ack did not fall after the draining records");
        ack_watch = 1'b0;

        // rail off, then a request that waits for the rail
        @(posedge clk_eng);
        dsp_pgood <= 1'b0;
        eng_cycles(20);
        pwr_req <= 1'b1;
        hold_ack(1'b0, 40);
        pwr_req <= 1'b0;
        hold_ack(1'b0, 20);
        pwr_req <= 1'b1;
        hold_ack(1'b0, 30);
        power_up();

        // request dropped between records and raised while draining
        append_case("power_on", 1'b1, first_input, first_expect);
        stimulus_limit = second_header(first_input);
        while (stimulus_head < stimulus_limit)
            @(posedge clk_eng);
        pwr_req <= 1'b0;
        hold_ack(1'b1, 40);
        pwr_req <= 1'b1;
        hold_ack(1'b1, 20);
        stimulus_limit = QUEUE_DEPTH;
        wait_done();

        // final power-down
        @(posedge clk_eng);
        pwr_req <= 1'b0;
        wait_ack_low(200);
    endtask

    task automatic run_pgood_loss();
        int base;
        int waited;

        power_up();
        base = records_opened;
        add_case("power_on", 1'b1);
        tolerant_end = expect_tail;
        add_case("power_off", 1'b0);
        wait_open_record(base + 2, 450);
        while (results_received == 0)
            @(posedge clk_wfm);
        @(posedge clk_eng);
        dsp_pgood <= 1'b0;
        loss_armed = 1'b1;

        // Ten cycles cover the two-stage synchronizer, its register and
        // the three cycles that the sequencer may take to close.
        waited = 0;
        while (pwr_ack !== 1'b0) begin
            @(posedge clk_eng);
            waited++;
            if (waited > 10)
                fail("pwr_ack still high 10 clk_eng cycles after dsp_pgood fell");
        end
        wait_done();
        if (lost_statuses == 0)
            fail("no status carried power_lost after the rail was dropped");
        $display("rail loss: %0d records ended with power_lost", lost_statuses);
        loss_armed = 1'b0;

        // the rail returns and the engine matches again
        @(posedge clk_eng);
        dsp_pgood <= 1'b1;
        power_up();
        add_case("power_on", 1'b1);
        wait_done();
    endtask

    // ----------------------------------------------------------------
    // Main
    // ----------------------------------------------------------------

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        #0;
        first_reset();

        case (test_name)
            "workload":     run_workload();
            "backpressure": run_backpressure();
            "gaps":         run_gaps();
            "idle_end":     run_idle_end();
            "coef_race":    run_coef_race();
            "packets":      run_packets();
            "bypass":       run_bypass();
            "power":        run_power();
            "pgood_loss":   run_pgood_loss();
            "reset_eng":    reset_run(1'b1, 1'b0, 24);
            "reset_wfm":    reset_run(1'b0, 1'b1, 24);
            "reset_both":   reset_run(1'b1, 1'b1, 24);
            default:        fail({"unknown test ", test_name});
        endcase

        $display("run %s: %0d beats in, %0d results and %0d statuses out, %0d clk_eng cycles",
                 test_name, beats_sent, results_received, statuses_received, eng_cycle);
        if (latency_checks)
            $display("slowest status: %0d clk_eng cycles after its record's last sample beat", worst_latency);
        $display("BENCH PASS");
        $finish;
    end

endmodule
