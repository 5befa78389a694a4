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
    localparam bit [31:0] RESERVED   = 32'h80C0_0000;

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
        if (!$value$plusargs("wfm_period_ns=%f", wfm_period))
            wfm_period = 1.111;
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
    string also_name;

    // stimulus queue
    bit [31:0] stimulus_word [0:QUEUE_DEPTH-1];
    bit        stimulus_dsp  [0:QUEUE_DEPTH-1];
    int        stimulus_head;
    int        stimulus_tail;
    int        stimulus_limit;

    // expected output queue
    bit [31:0] expect_word [0:QUEUE_DEPTH-1];
    bit        expect_dsp  [0:QUEUE_DEPTH-1];
    bit        expect_any  [0:QUEUE_DEPTH-1];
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

    // headers of opened records, for the status fields
    bit [6:0] header_number [0:RECORD_DEPTH-1];
    bit       header_set    [0:RECORD_DEPTH-1];
    bit       header_dsp    [0:RECORD_DEPTH-1];
    int       headers_noted;
    int       headers_checked;
    bit       header_checks;
    int       set_statuses;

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
    int  figure_start_cycle;
    int  figure_end_cycle;
    real figure_start_ns;
    real figure_end_ns;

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
        headers_noted = 0;
        headers_checked = 0;
        header_checks = 1'b1;
        set_statuses = 0;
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
        figure_start_ns = 0.0;
        figure_end_ns = 0.0;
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
        headers_noted = 0;
        headers_checked = 0;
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
            expect_any[expect_tail] = 1'b0;
            expect_tail++;
        end
    endtask

    task automatic add_case(input string name, input bit dsp);
        int first_input;
        int first_expect;
        append_case(name, dsp, first_input, first_expect);
    endtask

    // ----------------------------------------------------------------
    // Periodic records
    // ----------------------------------------------------------------

    // Legs that repeat every 8 pairs leave only bins 0, 64, 128, 192 and
    // 256 and their mirrors in a frame that lies wholly inside the record,
    // and every stage beyond the 8-point ones passes such a frame through
    // exactly. Its results therefore follow from 8-point transforms in the
    // arithmetic of the specification, and only the first frame and the
    // zero-padded last one are left unchecked.
    localparam int  PERIODIC_LENGTH      = 1152;
    localparam int  PERIODIC_FIRST_EXACT = 320;
    localparam int  PERIODIC_LAST_EXACT  = 1087;
    localparam real PI                   = 3.141592653589793;

    // bins 0, 64, 128, 192 and 256, and the frame positions that carry them
    localparam int PERIODIC_BINS = 5;
    localparam int BIN_NUMBER      [0:4] = '{0, 64, 128, 192, 256};
    localparam int BIN_POSITION    [0:4] = '{0, 4, 2, 6, 1};
    localparam int MIRROR_POSITION [0:4] = '{0, 7, 3, 5, 1};

    // leg A at bin 64, leg B at bin 256
    localparam int PERIODIC_LEG_A [0:7] = '{2047, 1447, 0, -1447, -2047, -1447, 0, 1447};
    localparam int PERIODIC_LEG_B [0:7] = '{2000, -2000, 2000, -2000, 2000, -2000, 2000, -2000};

    int periodic_coefficient [0:4][0:7];
    int spectrum_re [0:7];
    int spectrum_im [0:7];
    int periodic_beat [0:7];

    function automatic int sat16(input longint value);
        if (value > 32767)
            return 32767;
        if (value < -32768)
            return -32768;
        return int'(value);
    endfunction

    // ties to even
    function automatic int half(input longint value);
        return sat16((value + ((value >>> 1) & 1)) >>> 1);
    endfunction

    // ties to even where dither is 0, to odd where it is 1
    function automatic int halfd(input longint value, input bit dither);
        return sat16((value + (((value >>> 1) & 1) ^ dither)) >>> 1);
    endfunction

    // dither state at a frame position, x^9 + x^5 + 1 from 0x015
    function automatic bit [8:0] dither_state(input int position);
        bit [8:0] state;
        state = 9'h015;
        for (int p = 0; p < position; p++)
            state = {state[7:0], state[8] ^ state[4]};
        return state;
    endfunction

    // ties to even
    function automatic int rnd14e(input longint value);
        return sat16((value + 8191 + ((value >>> 14) & 1)) >>> 14);
    endfunction

    function automatic longint twiddle_re(input int exponent);
        return longint'($floor($cos(2.0 * PI * exponent / 512.0) * 16384.0 + 0.5));
    endfunction

    function automatic longint twiddle_im(input int exponent);
        return longint'($floor(-$sin(2.0 * PI * exponent / 512.0) * 16384.0 + 0.5));
    endfunction

    // product with W(exponent), or with its conjugate
    task automatic rotate(inout int re, inout int im, input int exponent, input bit conjugate);
        longint wr;
        longint wi;
        longint product_re;
        longint product_im;
        wr = twiddle_re(exponent);
        wi = conjugate ? -twiddle_im(exponent) : twiddle_im(exponent);
        product_re = longint'(re) * wr - longint'(im) * wi;
        product_im = longint'(re) * wi + longint'(im) * wr;
        re = sat16((product_re + 8192) >>> 14);
        im = sat16((product_im + 8192) >>> 14);
    endtask

    // forward 8-point transform, result in bit-reversed positions
    task automatic periodic_forward();
        int x_re [0:7];
        int x_im [0:7];
        int z_re [0:7];
        int z_im [0:7];
        int a_re [0:3];
        int a_im [0:3];
        int swap;
        bit [8:0] dither;

        for (int n = 0; n < 8; n++) begin
            x_re[n] = PERIODIC_LEG_A[n] * 8;
            x_im[n] = PERIODIC_LEG_B[n] * 8;
        end

        for (int n = 0; n < 2; n++) begin
            a_re[0] = half(x_re[n] + x_re[n+4]);
            a_im[0] = half(x_im[n] + x_im[n+4]);
            a_re[2] = half(x_re[n] - x_re[n+4]);
            a_im[2] = half(x_im[n] - x_im[n+4]);
            a_re[1] = half(x_re[n+2] + x_re[n+6]);
            a_im[1] = half(x_im[n+2] + x_im[n+6]);
            a_re[3] = half(x_re[n+2] - x_re[n+6]);
            a_im[3] = half(x_im[n+2] - x_im[n+6]);

            swap = a_re[3];
            a_re[3] = a_im[3];
            a_im[3] = sat16(-longint'(swap));

            z_re[n]   = half(a_re[0] + a_re[1]);
            z_im[n]   = half(a_im[0] + a_im[1]);
            z_re[n+2] = half(a_re[0] - a_re[1]);
            z_im[n+2] = half(a_im[0] - a_im[1]);
            z_re[n+4] = half(a_re[2] + a_re[3]);
            z_im[n+4] = half(a_im[2] + a_im[3]);
            z_re[n+6] = half(a_re[2] - a_re[3]);
            z_im[n+6] = half(a_im[2] - a_im[3]);

            rotate(z_re[n+2], z_im[n+2], 128 * n, 1'b0);
            rotate(z_re[n+4], z_im[n+4], 64 * n, 1'b0);
            rotate(z_re[n+6], z_im[n+6], 192 * n, 1'b0);
        end

        // last stage, dithered at the position of x(2m + 1)
        for (int m = 0; m < 4; m++) begin
            dither = dither_state(2*m + 1);
            spectrum_re[2*m]   = halfd(z_re[2*m] + z_re[2*m+1], dither[0]);
            spectrum_im[2*m]   = halfd(z_im[2*m] + z_im[2*m+1], dither[1]);
            spectrum_re[2*m+1] = halfd(z_re[2*m] - z_re[2*m+1], dither[2]);
            spectrum_im[2*m+1] = halfd(z_im[2*m] - z_im[2*m+1], dither[3]);
        end
    endtask

    // separator, mode matrix and repacker, in place on the spectrum
    task automatic periodic_matrix();
        int     packed_re [0:7];
        int     packed_im [0:7];
        int     k;
        int     mirror;
        longint a_re;
        longint a_im;
        longint b_re;
        longint b_im;
        longint weight [0:7];
        int     d_re;
        int     d_im;
        int     c_re;
        int     c_im;

        for (int i = 0; i < PERIODIC_BINS; i++) begin
            k = BIN_POSITION[i];
            mirror = MIRROR_POSITION[i];
            a_re = spectrum_re[k] + spectrum_re[mirror];
            a_im = spectrum_im[k] - spectrum_im[mirror];
            b_re = spectrum_im[k] + spectrum_im[mirror];
            b_im = spectrum_re[mirror] - spectrum_re[k];

            for (int part = 0; part < 8; part++)
                weight[part] = periodic_coefficient[i][part];
            if (BIN_NUMBER[i] == 0 || BIN_NUMBER[i] == 256) begin
                weight[1] = 0;
                weight[3] = 0;
                weight[5] = 0;
                weight[7] = 0;
            end

            d_re = rnd14e(weight[0] * a_re - weight[1] * a_im + weight[2] * b_re - weight[3] * b_im);
            d_im = rnd14e(weight[0] * a_im + weight[1] * a_re + weight[2] * b_im + weight[3] * b_re);
            c_re = rnd14e(weight[4] * a_re - weight[5] * a_im + weight[6] * b_re - weight[7] * b_im);
            c_im = rnd14e(weight[4] * a_im + weight[5] * a_re + weight[6] * b_im + weight[7] * b_re);

            packed_re[k] = sat16(d_re - c_im);
            packed_im[k] = sat16(d_im + c_re);
            if (k != mirror) begin
                packed_re[mirror] = sat16(d_re + c_im);
                packed_im[mirror] = sat16(c_re - d_im);
            end
        end

        for (int p = 0; p < 8; p++) begin
            spectrum_re[p] = packed_re[p];
            spectrum_im[p] = packed_im[p];
        end
    endtask

    // inverse 8-point transform into output beats
    task automatic periodic_inverse();
        int u_re [0:7];
        int u_im [0:7];
        int z_re [0:3];
        int z_im [0:3];
        int a_re [0:3];
        int a_im [0:3];
        int swap;
        int out_re;
        int out_im;

        for (int m = 0; m < 4; m++) begin
            u_re[2*m]   = sat16(spectrum_re[2*m] + spectrum_re[2*m+1]);
            u_im[2*m]   = sat16(spectrum_im[2*m] + spectrum_im[2*m+1]);
            u_re[2*m+1] = sat16(spectrum_re[2*m] - spectrum_re[2*m+1]);
            u_im[2*m+1] = sat16(spectrum_im[2*m] - spectrum_im[2*m+1]);
        end

        for (int n = 0; n < 2; n++) begin
            for (int j = 0; j < 4; j++) begin
                z_re[j] = u_re[n + 2*j];
                z_im[j] = u_im[n + 2*j];
            end
            rotate(z_re[1], z_im[1], 128 * n, 1'b1);
            rotate(z_re[2], z_im[2], 64 * n, 1'b1);
            rotate(z_re[3], z_im[3], 192 * n, 1'b1);

            a_re[0] = sat16(z_re[0] + z_re[1]);
            a_im[0] = sat16(z_im[0] + z_im[1]);
            a_re[1] = sat16(z_re[0] - z_re[1]);
            a_im[1] = sat16(z_im[0] - z_im[1]);
            a_re[2] = sat16(z_re[2] + z_re[3]);
            a_im[2] = sat16(z_im[2] + z_im[3]);
            a_re[3] = sat16(z_re[2] - z_re[3]);
            a_im[3] = sat16(z_im[2] - z_im[3]);

            swap = a_re[3];
            a_re[3] = sat16(-longint'(a_im[3]));
            a_im[3] = swap;

            for (int j = 0; j < 4; j++) begin
                out_re = (j < 2) ? sat16(a_re[j] + a_re[j+2]) : sat16(a_re[j-2] - a_re[j]);
                out_im = (j < 2) ? sat16(a_im[j] + a_im[j+2]) : sat16(a_im[j-2] - a_im[j]);
                if (out_re < -32767)
                    out_re = -32767;
                periodic_beat[n + 2*j] = {out_im[15:0], out_re[15:0]};
            end
        end
    endtask

    // Loads the five bins into set 0 and then set 1, so that a write to
    // one set's Nyquist registers is seen to leave the other's alone, and
    // adds one record of periodic legs on the given set. Variant 0 gives
    // bin 64 only common mode and variant 1 only differential, each large
    // enough to drive the inverse transform's 45 degree products into
    // saturation.
    task automatic add_periodic(input int variant, input bit coef_set, input int number);
        int identity [0:7];
        int nyquist  [0:7];
        int first_result;

        // Bin 256 sees leg B alone, and its m01 and m11 have many low bits
        // set, so that every bit of those Nyquist register parts moves the
        // results.
        identity = '{8192, 0, -8192, 0, 4096, 0, 4096, 0};
        nyquist  = '{8192, 0, 5463, 0, 4096, 0, 2730, 0};
        for (int i = 0; i < PERIODIC_BINS; i++)
            periodic_coefficient[i] = identity;
        periodic_coefficient[4] = nyquist;
        if (variant == 0)
            periodic_coefficient[1] = '{0, 0, 0, 0, 24000, -24000, 0, 0};
        else
            periodic_coefficient[1] = '{24000, -24000, 0, 0, 0, 0, 0, 0};

        periodic_forward();
        periodic_matrix();
        periodic_inverse();

        if (stimulus_head == stimulus_tail) begin
            stimulus_head = 0;
            stimulus_tail = 0;
            stimulus_limit = QUEUE_DEPTH;
        end
        if (expect_head == expect_tail) begin
            expect_head = 0;
            expect_tail = 0;
        end
        if (stimulus_tail + 18 * PERIODIC_BINS + 1 + PERIODIC_LENGTH > QUEUE_DEPTH
            || expect_tail + PERIODIC_LENGTH + 1 > QUEUE_DEPTH)
            fail("queue overflow appending a periodic record");

        // configuration packets
        for (int target = 0; target < 2; target++) begin
            for (int i = 0; i < PERIODIC_BINS; i++) begin
                stimulus_word[stimulus_tail] = {8'h02, 11'd0, target[0], 3'd0, BIN_NUMBER[i][8:0]};
                stimulus_dsp[stimulus_tail] = 1'b1;
                stimulus_tail++;
                for (int part = 0; part < 8; part++) begin
                    stimulus_word[stimulus_tail] = {8'h03, 8'd0, periodic_coefficient[i][part][15:0]};
                    stimulus_dsp[stimulus_tail] = 1'b1;
                    stimulus_tail++;
                end
            end
        end

        // record
        stimulus_word[stimulus_tail] = {8'h01, number[6:0], coef_set, PERIODIC_LENGTH[15:0]};
        stimulus_dsp[stimulus_tail] = 1'b1;
        stimulus_tail++;
        first_result = expect_tail;
        for (int i = 0; i < PERIODIC_LENGTH; i++) begin
            stimulus_word[stimulus_tail] = {8'h00, PERIODIC_LEG_B[i % 8][11:0], PERIODIC_LEG_A[i % 8][11:0]};
            stimulus_dsp[stimulus_tail] = 1'b1;
            stimulus_tail++;
            expect_word[expect_tail] = periodic_beat[i % 8];
            expect_dsp[expect_tail] = 1'b1;
            expect_any[expect_tail] = i < PERIODIC_FIRST_EXACT || i > PERIODIC_LAST_EXACT;
            if (expect_any[expect_tail])
                expect_word[expect_tail] = 32'd0;
            expect_tail++;
        end
        expect_word[expect_tail] = {1'b0, number[6:0], 2'b00, coef_set, 5'h10, 16'h8000};
        expect_dsp[expect_tail] = 1'b1;
        expect_any[expect_tail] = 1'b0;
        expect_tail++;
        $display("periodic record %0d: results %0d to %0d checked, first expected %08h", number,
                 PERIODIC_FIRST_EXACT, PERIODIC_LAST_EXACT, expect_word[first_result + PERIODIC_FIRST_EXACT]);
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

    // A record with no samples takes the bypass whatever the power state.
    task automatic note_input(input bit [31:0] beat, input bit dsp);
        if (beat[31:24] == 8'h01 && !record_open) begin
            records_opened++;
            open_length = int'(beat[15:0]);
            open_samples = 0;
            header_number[headers_noted % RECORD_DEPTH] = beat[23:17];
            header_set[headers_noted % RECORD_DEPTH] = beat[16];
            header_dsp[headers_noted % RECORD_DEPTH] = dsp && open_length != 0;
            headers_noted++;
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
            note_input(in_data, stimulus_dsp[stimulus_head]);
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

    // Bit 21 is checked against the set in the record's header and the
    // path that the bench gave the record, not against the expected words.
    task automatic check_status(input bit [31:0] beat, input bit dsp);
        int    entry;
        bit    set_bit;
        string path;

        if (!header_checks) begin
            check_status_fields(beat, dsp);
            return;
        end
        if (headers_checked >= headers_noted)
            fail($sformatf("status %08h of record %0d with no open record header accepted", beat, beat[30:24]));
        entry = headers_checked % RECORD_DEPTH;
        headers_checked++;
        if (beat[30:24] != header_number[entry])
            fail($sformatf("status %08h is of record %0d, the next record header was record %0d", beat,
                           beat[30:24], header_number[entry]));
        set_bit = header_dsp[entry] && header_set[entry];
        path = "bypass";
        if (header_dsp[entry])
            path = "DSP";
        if (beat[21] != set_bit)
            fail($sformatf("status %08h of record %0d has bit 21 (set) = %0d, expected %0d for set %0d on the %s path",
                           beat, beat[30:24], beat[21], set_bit, header_set[entry], path));
        if (set_bit)
            set_statuses++;
        check_status_fields(beat, header_dsp[entry]);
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
        if (record_results == FIGURE_FIRST_SEGMENT * SEGMENT - 64) begin
            figure_start_cycle = eng_cycle;
            figure_start_ns = $realtime;
        end
        if (record_results == FIGURE_LAST_SEGMENT * SEGMENT - 64) begin
            figure_end_cycle = eng_cycle;
            figure_end_ns = $realtime;
        end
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
                check_status(beat, dsp);
                expect_head = index + 1;
                return;
            end
            if (is_status(expected))
                fail($sformatf("result %08h where status %08h was expected", beat, expected));
        end

        if (is_status(beat))
            check_status(beat, dsp);
        if (expect_any[expect_head]) begin
            if (is_status(beat))
                fail($sformatf("status %08h where result %0d of record %0d of the stream was expected",
                               beat, record_results, statuses_received + 1));
        end else if (beat != expected) begin
            fail($sformatf("output beat %0d is %08h, expected %08h (record %0d of the stream, result %0d)",
                           expect_head, beat, expected, statuses_received + 1, record_results));
        end
        if (is_status(beat)) begin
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

        // a clk_wfm reset loses status beats inside the FIFO
        header_checks = 1'b0;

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
        $display("FIGURE sustained_start_ns %.1f", figure_start_ns);
        $display("FIGURE sustained_end_ns %.1f", figure_end_ns);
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

    // The set is loaded with the DSP off, and the record waits for power
    task automatic run_delay_case(input string name);
        latency_checks = 1'b1;
        add_case(name, 1'b1);
        power_up();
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
        add_periodic(0, 1'b0, 40);
        add_periodic(1, 1'b1, 41);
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

    // DSP records on both sets and bypass records, with the power
    // switched off between them and on again
    task automatic run_set_status();
        int first_set;

        first_set = set_statuses;
        power_up();
        add_case("set_status", 1'b1);
        wait_done();

        @(posedge clk_eng);
        pwr_req <= 1'b0;
        wait_ack_low(8000);
        add_case("set_bypass", 1'b0);
        wait_done();

        power_up();
        add_case("set_status", 1'b1);
        wait_done();
        if (!header_checks || set_statuses - first_set != 4)
            fail($sformatf("%0d status beats with bit 21 checked, 4 expected", set_statuses - first_set));
        $display("set status: %0d status beats checked, %0d of them on set 1", headers_checked, set_statuses);
    endtask

    // ----------------------------------------------------------------
    // Main
    // ----------------------------------------------------------------

    task automatic run_test(input string name);
        case (name)
            "workload":     run_workload();
            "backpressure": run_backpressure();
            "gaps":         run_gaps();
            "idle_end":     run_idle_end();
            "delay64":      run_delay_case("delay64");
            "tone64":       run_delay_case("tone64");
            "coef_race":    run_coef_race();
            "packets":      run_packets();
            "bypass":       run_bypass();
            "power":        run_power();
            "pgood_loss":   run_pgood_loss();
            "reset_eng":    reset_run(1'b1, 1'b0, 24);
            "reset_wfm":    reset_run(1'b0, 1'b1, 24);
            "reset_both":   reset_run(1'b1, 1'b1, 24);
            "set_status":   run_set_status();
            default:        fail({"unknown test ", name});
        endcase
    endtask

    // A second test in the same run starts with the DSP off, both streams
    // idle and no pacing or power watch left from the first.
    task automatic prepare_also();
        @(posedge clk_eng);
        pwr_req <= 1'b0;
        wait_ack_low(8000);
        random_ready = 1'b0;
        ready_low_left = 0;
        mid_segment_gaps = 1'b0;
        random_gaps = 1'b0;
        latency_checks = 1'b0;
        loss_armed = 1'b0;
        ack_watch = 1'b0;
        header_checks = 1'b1;
        headers_checked = headers_noted;
        eng_cycles(20);
        progress_cycle = eng_cycle;
    endtask

    // +also takes one test or a comma-separated list, run in order
    task automatic run_also();
        string name;
        name = "";
        for (int i = 0; i <= also_name.len(); i++) begin
            if (i == also_name.len() || also_name[i] == ",") begin
                if (name == "")
                    fail({"empty test name in +also=", also_name});
                prepare_also();
                run_test(name);
                test_name = {test_name, "+", name};
                name = "";
            end else begin
                name = {name, also_name.substr(i, i)};
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("also=%s", also_name))
            also_name = "";
        #0;
        first_reset();

        run_test(test_name);
        if (also_name != "")
            run_also();

        $display("run %s: %0d beats in, %0d results and %0d statuses out, %0d clk_eng cycles",
                 test_name, beats_sent, results_received, statuses_received, eng_cycle);
        if (latency_checks)
            $display("slowest status: %0d clk_eng cycles after its record's last sample beat", worst_latency);
        $display("BENCH PASS");
        $finish;
    end

endmodule
