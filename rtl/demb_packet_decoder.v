// ====================================================================
// demb_packet_decoder.v
// Input stream split into samples, records and configuration
// ====================================================================

module demb_packet_decoder (
    input  wire         clk,
    input  wire         rst,
    input  wire         in_valid,
    input  wire [31:0]  in_data,
    output reg          in_ready,
    input  wire         dsp_on,
    input  wire         dsp_lost,
    output wire         seg_valid,
    output wire [23:0]  seg_pair,
    output wire         seg_first,
    output wire         seg_last,
    output wire         seg_set,
    input  wire         seg_ready,
    output wire         byp_valid,
    output wire [23:0]  byp_pair,
    output wire         byp_last,
    input  wire         byp_ready,
    output reg          cfg_write,
    output reg          cfg_set,
    output reg  [8:0]   cfg_bin,
    output reg  [127:0] cfg_word,
    output reg          rec_start,
    output reg  [6:0]   rec_number,
    output reg          rec_set,
    output reg          rec_dsp,
    output reg          rec_empty,
    output reg          flag_malformed,
    output reg          flag_cfg_rejected,
    output reg          flag_cfg_error,
    input  wire         trk_full,
    input  wire         trk_dsp_busy,
    input  wire         trk_byp_busy,
    input  wire [1:0]   trk_set_busy
);

    localparam TAG_SAMPLE      = 8'h00;
    localparam TAG_RECORD      = 8'h01;
    localparam TAG_CFG_HEADER  = 8'h02;
    localparam TAG_CFG_DATA    = 8'h03;

    localparam PACKET_NONE     = 2'd0;
    localparam PACKET_OPEN     = 2'd1;
    localparam PACKET_REJECTED = 2'd2;

    // ----------------------------------------------------------------
    // Input buffer
    // ----------------------------------------------------------------

    // Two entries let in_ready come straight from a register at full rate.
    reg [31:0] head_beat;
    reg        head_valid;
    reg [31:0] spare_beat;
    reg        spare_valid;

    wire consume;
    wire take_beat = in_valid && in_ready;
    wire pop       = head_valid && consume;

    wire head_valid_next  = spare_valid || take_beat || (head_valid && !pop);
    wire spare_valid_next = pop ? (spare_valid && take_beat) : (spare_valid || (head_valid && take_beat));

    always @(posedge clk) begin
        if (rst) begin
            head_beat   <= 32'd0;
            head_valid  <= 1'b0;
            spare_beat  <= 32'd0;
            spare_valid <= 1'b0;
            in_ready    <= 1'b0;
        end else begin
            head_valid  <= head_valid_next;
            spare_valid <= spare_valid_next;
            in_ready    <= !(head_valid_next && spare_valid_next);
            if (!head_valid || pop)
                head_beat <= spare_valid ? spare_beat : in_data;
            if (take_beat && head_valid && (spare_valid ? pop : !pop))
                spare_beat <= in_data;
        end
    end

    // ----------------------------------------------------------------
    // Beat decode
    // ----------------------------------------------------------------

    wire [7:0] tag           = head_beat[31:24];
    wire       is_sample     = (tag == TAG_SAMPLE);
    wire       is_record     = (tag == TAG_RECORD);
    wire       is_cfg_header = (tag == TAG_CFG_HEADER);
    wire       is_cfg_data   = (tag == TAG_CFG_DATA);
    wire       is_unknown    = !(is_sample || is_record || is_cfg_header || is_cfg_data);

    // open record
    reg        record_open;
    reg        record_dsp;
    reg        record_set;
    reg        record_first;
    reg        record_discard;
    reg [15:0] record_remaining;

    wire record_live = record_open && !record_discard;

    // record header
    wire [15:0] header_length = head_beat[15:0];
    wire        header_set    = head_beat[16];
    wire [6:0]  header_number = head_beat[23:17];
    wire        header_empty  = (header_length == 16'd0);

    // A header accepted in the cycle of a power loss is sent to the bypass,
    // so that no DSP record starts after the tracker has flushed the DSP path.
    wire header_dsp     = dsp_on && !dsp_lost && !header_empty;
    wire header_allowed = !rec_start && !trk_full && (header_dsp ? !trk_byp_busy : !trk_dsp_busy);

    // configuration header
    wire       cfg_header_set  = head_beat[12];
    wire [8:0] cfg_header_bin  = head_beat[8:0];
    wire       cfg_reject      = record_live && record_dsp && (record_set == cfg_header_set);
    wire       cfg_set_in_use  = cfg_header_set ? trk_set_busy[1] : trk_set_busy[0];

    // configuration packet
    reg [1:0] packet_state;
    reg       packet_set;
    reg [8:0] packet_bin;
    reg [2:0] packet_part;

    wire packet_bin_valid = (packet_bin <= 9'd256);

    // ----------------------------------------------------------------
    // Routing
    // ----------------------------------------------------------------

    wire sample_to_dsp    = is_sample && record_live && record_dsp;
    wire sample_to_bypass = is_sample && record_live && !record_dsp;

    assign seg_valid = head_valid && sample_to_dsp;
    assign seg_pair  = head_beat[23:0];
    assign seg_first = record_first;
    assign seg_last  = (record_remaining == 16'd1);
    assign seg_set   = record_set;

    assign byp_valid = head_valid && sample_to_bypass;
    assign byp_pair  = head_beat[23:0];
    assign byp_last  = (record_remaining == 16'd1);

    assign consume = sample_to_dsp    ? seg_ready :
                     sample_to_bypass ? byp_ready :
                     (is_record && !record_open) ? header_allowed :
                     (is_cfg_header && !cfg_reject) ? !cfg_set_in_use :
                     1'b1;

    wire sample_taken = pop && is_sample && record_open;
    wire header_taken = pop && is_record && !record_open;
    wire beat_stray   = pop && (is_record || is_unknown) && record_open;

    // ----------------------------------------------------------------
    // Record state
    // ----------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            record_open      <= 1'b0;
            record_dsp       <= 1'b0;
            record_set       <= 1'b0;
            record_first     <= 1'b0;
            record_discard   <= 1'b0;
            record_remaining <= 16'd0;
        end else begin
            if (header_taken) begin
                record_open      <= !header_empty;
                record_dsp       <= header_dsp;
                record_set       <= header_set;
                record_first     <= 1'b1;
                record_discard   <= 1'b0;
                record_remaining <= header_length;
            end else if (sample_taken) begin
                record_first     <= 1'b0;
                record_remaining <= record_remaining - 16'd1;
                if (record_remaining == 16'd1)
                    record_open <= 1'b0;
            end
            if (dsp_lost && record_open && record_dsp)
                record_discard <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            rec_start      <= 1'b0;
            rec_number     <= 7'd0;
            rec_set        <= 1'b0;
            rec_dsp        <= 1'b0;
            rec_empty      <= 1'b0;
            flag_malformed <= 1'b0;
        end else begin
            rec_start      <= header_taken;
            flag_malformed <= beat_stray && !record_discard;
            if (header_taken) begin
                rec_number <= header_number;
                rec_set    <= header_set;
                rec_dsp    <= header_dsp;
                rec_empty  <= header_empty;
            end
        end
    end

    // ----------------------------------------------------------------
    // Configuration packets
    // ----------------------------------------------------------------

    wire packet_start = pop && is_cfg_header;
    wire data_taken   = pop && is_cfg_data;
    wire data_stored  = data_taken && (packet_state == PACKET_OPEN) && packet_bin_valid;
    wire bin_complete = data_stored && (packet_part == 3'd7);

    // A packet ends at the first other beat, even one that waits at the head.
    wire packet_ends  = head_valid && !is_cfg_data && (packet_state != PACKET_NONE);
    wire partial_bin  = packet_ends && (packet_state == PACKET_OPEN) && (packet_part != 3'd0);
    wire stray_data   = data_taken && ((packet_state == PACKET_NONE) ||
                                       ((packet_state == PACKET_OPEN) && !packet_bin_valid));

    always @(posedge clk) begin
        if (rst) begin
            packet_state <= PACKET_NONE;
            packet_set   <= 1'b0;
            packet_bin   <= 9'd0;
            packet_part  <= 3'd0;
        end else if (packet_start) begin
            packet_state <= cfg_reject ? PACKET_REJECTED : PACKET_OPEN;
            packet_set   <= cfg_header_set;
            packet_bin   <= cfg_header_bin;
            packet_part  <= 3'd0;
        end else if (packet_ends) begin
            packet_state <= PACKET_NONE;
            packet_part  <= 3'd0;
        end else if (data_stored) begin
            packet_part <= packet_part + 3'd1;
            if (bin_complete)
                packet_bin <= packet_bin + 9'd1;
        end
    end

    // bin assembly and write
    //
    // Parts are written through a decode rather than a part-select with a
    // variable base. Yosys lowers that form to a select at a negative
    // offset, which Verilator evaluates wrongly, and every part but the
    // first is then lost.
    integer part;

    always @(posedge clk) begin
        if (rst) begin
            cfg_write         <= 1'b0;
            cfg_set           <= 1'b0;
            cfg_bin           <= 9'd0;
            cfg_word          <= 128'd0;
            flag_cfg_rejected <= 1'b0;
            flag_cfg_error    <= 1'b0;
        end else begin
            cfg_write         <= bin_complete;
            flag_cfg_rejected <= packet_start && cfg_reject;
            flag_cfg_error    <= stray_data || partial_bin;
            for (part = 0; part < 8; part = part + 1) begin
                if (data_stored && (packet_part == part[2:0]))
                    cfg_word[16*part +: 16] <= head_beat[15:0];
            end
            if (bin_complete) begin
                cfg_set <= packet_set;
                cfg_bin <= packet_bin;
            end
        end
    end

    // ----------------------------------------------------------------
    // Checks
    // ----------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst) begin
            assert (!(take_beat && head_valid && spare_valid));
            assert (!(seg_valid && byp_valid));
        end
    end

endmodule
