// ====================================================================
// demb_record_tracker.v
// Records in flight, results and status beats
// ====================================================================

module demb_record_tracker (
    input  wire        clk,
    input  wire        rst,
    input  wire        rec_start,
    input  wire [6:0]  rec_number,
    input  wire        rec_set,
    input  wire        rec_dsp,
    input  wire        rec_empty,
    input  wire        flag_malformed,
    input  wire        flag_cfg_rejected,
    input  wire        flag_cfg_error,
    output wire        trk_full,
    output wire        trk_dsp_busy,
    output wire        trk_byp_busy,
    output wire [1:0]  trk_set_busy,
    input  wire        byp_res_valid,
    input  wire [31:0] byp_res_data,
    input  wire        byp_res_last,
    output wire        byp_res_ready,
    input  wire        dsp_res_valid,
    input  wire [31:0] dsp_res_data,
    input  wire        dsp_res_last,
    input  wire        dsp_clock_enable,
    input  wire        dsp_lost,
    output wire        dsp_idle,
    output wire        fifo_write,
    output wire [31:0] fifo_data,
    input  wire        fifo_ready
);

    // ----------------------------------------------------------------
    // Record queue
    // ----------------------------------------------------------------

    reg [6:0] entry_number [0:7];
    reg [7:0] entry_valid;
    reg [7:0] entry_set;
    reg [7:0] entry_dsp;
    reg [7:0] entry_empty;
    reg [7:0] entry_malformed;
    reg [7:0] entry_rejected;
    reg [7:0] entry_lost;

    reg [2:0] head_pointer;
    reg [2:0] tail_pointer;
    reg       head_done;

    wire [2:0] newest_pointer = tail_pointer - 3'd1;
    wire [7:0] dsp_entries    = entry_valid & entry_dsp;

    assign trk_full        = &entry_valid;
    assign trk_dsp_busy    = |dsp_entries;
    assign trk_byp_busy    = |(entry_valid & ~entry_dsp);
    assign trk_set_busy[0] = |(dsp_entries & ~entry_set);
    assign trk_set_busy[1] = |(dsp_entries & entry_set);

    // A header still on its way in keeps the sequencer from powering down.
    assign dsp_idle = !trk_dsp_busy && !(rec_start && rec_dsp);

    wire       head_valid     = entry_valid[head_pointer];
    wire       head_dsp       = entry_dsp[head_pointer];
    wire       head_empty     = entry_empty[head_pointer];
    wire       head_is_newest = (head_pointer == newest_pointer);

    // ----------------------------------------------------------------
    // DSP result capture
    // ----------------------------------------------------------------

    // A clamped result is new only if the DSP was clocked at the edge
    // that made it, so the clock enable is compared one cycle late.
    reg clock_enable_delayed;
    reg ignore_results;

    wire capture = dsp_res_valid && clock_enable_delayed && !ignore_results;

    always @(posedge clk) begin
        if (rst) begin
            clock_enable_delayed <= 1'b0;
            ignore_results       <= 1'b0;
        end else begin
            clock_enable_delayed <= dsp_clock_enable;
            if (dsp_lost)
                ignore_results <= 1'b1;
            else if (rec_start && rec_dsp)
                ignore_results <= 1'b0;
        end
    end

    // Results cannot be refused. A four-entry buffer holds them while a
    // status beat takes the FIFO.
    reg [32:0] result_entry [0:3];
    reg [1:0]  result_read_pointer;
    reg [1:0]  result_write_pointer;
    reg [2:0]  result_fill;

    wire        result_available = (result_fill != 3'd0);
    wire [31:0] result_data      = result_entry[result_read_pointer][31:0];
    wire        result_last      = result_entry[result_read_pointer][32];

    // ----------------------------------------------------------------
    // Output selection
    // ----------------------------------------------------------------

    reg cfg_error_pending;

    wire head_lost      = entry_lost[head_pointer] || (dsp_lost && head_dsp);
    wire head_malformed = entry_malformed[head_pointer] || (flag_malformed && head_is_newest);
    wire head_rejected  = entry_rejected[head_pointer] || (flag_cfg_rejected && head_is_newest);

    wire head_set = head_dsp && entry_set[head_pointer];

    wire head_working = head_valid && !head_empty && !head_done;

    wire send_result = head_working && head_dsp && result_available;
    wire send_bypass = head_working && !head_dsp && byp_res_valid;
    wire send_status = head_valid && (head_empty || head_done ||
                                      (head_dsp && entry_lost[head_pointer] && !result_available));

    wire [31:0] status_beat = {1'b0, entry_number[head_pointer], 2'b00, head_set, head_dsp,
                               head_malformed, head_lost, head_rejected, cfg_error_pending,
                               16'h8000};

    assign fifo_write    = send_status || send_result || send_bypass;
    assign fifo_data     = send_status ? status_beat :
                           send_result ? result_data : byp_res_data;
    assign byp_res_ready = head_working && !head_dsp && fifo_ready;

    wire status_fire = send_status && fifo_ready;
    wire result_fire = !send_status && send_result && fifo_ready;
    wire bypass_fire = !send_status && send_bypass && fifo_ready;

    // ----------------------------------------------------------------
    // Result buffer
    // ----------------------------------------------------------------

    always @(posedge clk) begin
        if (capture)
            result_entry[result_write_pointer] <= {dsp_res_last, dsp_res_data};
    end

    always @(posedge clk) begin
        if (rst) begin
            result_read_pointer  <= 2'd0;
            result_write_pointer <= 2'd0;
            result_fill          <= 3'd0;
        end else begin
            if (capture)
                result_write_pointer <= result_write_pointer + 2'd1;
            if (result_fire)
                result_read_pointer <= result_read_pointer + 2'd1;
            result_fill <= result_fill + {2'd0, capture} - {2'd0, result_fire};
        end
    end

    // ----------------------------------------------------------------
    // Queue update
    // ----------------------------------------------------------------

    integer i;

    always @(posedge clk) begin
        if (rst) begin
            entry_valid     <= 8'd0;
            entry_set       <= 8'd0;
            entry_dsp       <= 8'd0;
            entry_empty     <= 8'd0;
            entry_malformed <= 8'd0;
            entry_rejected  <= 8'd0;
            entry_lost      <= 8'd0;
            head_pointer    <= 3'd0;
            tail_pointer    <= 3'd0;
            head_done       <= 1'b0;
            for (i = 0; i < 8; i = i + 1)
                entry_number[i] <= 7'd0;
        end else begin
            if (flag_malformed)
                entry_malformed[newest_pointer] <= 1'b1;
            if (flag_cfg_rejected)
                entry_rejected[newest_pointer] <= 1'b1;
            if (dsp_lost)
                entry_lost <= entry_lost | dsp_entries;

            if (rec_start) begin
                entry_valid[tail_pointer]     <= 1'b1;
                entry_number[tail_pointer]    <= rec_number;
                entry_set[tail_pointer]       <= rec_set;
                entry_dsp[tail_pointer]       <= rec_dsp;
                entry_empty[tail_pointer]     <= rec_empty;
                entry_malformed[tail_pointer] <= 1'b0;
                entry_rejected[tail_pointer]  <= 1'b0;
                entry_lost[tail_pointer]      <= dsp_lost && rec_dsp;
                tail_pointer                  <= tail_pointer + 3'd1;
            end

            if (status_fire) begin
                entry_valid[head_pointer] <= 1'b0;
                head_pointer              <= head_pointer + 3'd1;
                head_done                 <= 1'b0;
            end else if ((result_fire && result_last) || (bypass_fire && byp_res_last)) begin
                head_done <= 1'b1;
            end
        end
    end

    // pending configuration error
    always @(posedge clk) begin
        if (rst)
            cfg_error_pending <= 1'b0;
        else
            cfg_error_pending <= flag_cfg_error || (cfg_error_pending && !status_fire);
    end

    // ----------------------------------------------------------------
    // Checks
    // ----------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst) begin
            assert (!(capture && !result_fire && result_fill == 3'd4));
            assert (!(capture && !trk_dsp_busy));
            assert (!(rec_start && trk_full));
        end
    end

endmodule
