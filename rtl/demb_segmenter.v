// ====================================================================
// demb_segmenter.v
// Overlap segments and frame descriptors
// ====================================================================

module demb_segmenter (
    input  wire        clk,
    input  wire        rst,
    input  wire        in_valid,
    input  wire [23:0] in_pair,
    input  wire        in_first,
    input  wire        in_last,
    input  wire        in_set,
    output wire        in_ready,
    output reg         out_valid,
    output reg  [31:0] out_data,
    output reg         desc_push,
    output reg  [12:0] desc_data
);

    localparam KIND_DATA  = 2'd0;
    localparam KIND_FILL  = 2'd1;
    localparam KIND_FLUSH = 2'd2;
    localparam KIND_IDLE  = 2'd3;

    // frame state
    reg        frame_active;
    reg [1:0]  frame_kind;
    reg        frame_first;
    reg [8:0]  position;
    reg        input_ended;
    reg [8:0]  last_index;
    reg        record_set;
    reg        write_half;
    reg [23:0] even_pair;

    wire overlap_part = (position[8:7] == 2'b00);
    wire tail_part    = (position[8:7] == 2'b11);
    wire frame_end    = (position == 9'd511);

    wire waiting_input = (frame_kind == KIND_DATA) && !overlap_part && !input_ended;

    assign in_ready = frame_active && waiting_input;

    wire taking = in_ready && in_valid;
    wire emit   = frame_active && (!waiting_input || in_valid);
    wire start  = !frame_active && in_valid;

    // overlap buffer
    wire        overlap_read;
    wire [6:0]  overlap_read_address;
    wire        overlap_write;
    wire [6:0]  overlap_write_address;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] overlap_read_data;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [23:0] pair;

    demb_regfile_128x64 u_overlap (
        .clk           (clk),
        .write         (overlap_write),
        .write_address (overlap_write_address),
        .write_data    ({16'd0, pair, even_pair}),
        .read          (overlap_read),
        .read_address  (overlap_read_address),
        .read_data     (overlap_read_data)
    );

    // sample of this position
    wire        buffer_frame = !frame_first && (frame_kind != KIND_FLUSH);
    wire [23:0] buffer_pair  = position[0] ? overlap_read_data[47:24] : overlap_read_data[23:0];

    assign pair = overlap_part ? (buffer_frame ? buffer_pair : 24'd0)
                               : (taking ? in_pair : 24'd0);

    // end of record input
    wire       ended_now   = taking && in_last;
    wire [8:0] input_index = position - 9'd128;
    wire       ended       = input_ended || ended_now;
    wire [8:0] ended_index = ended_now ? input_index : last_index;

    // descriptor and next frame
    wire       data_closes = ended && (ended_index <= 9'd319);
    reg  [1:0] next_kind;
    reg        desc_last;
    reg  [8:0] desc_count;

    always @(*) begin
        next_kind  = KIND_IDLE;
        desc_last  = 1'b0;
        desc_count = 9'd0;
        case (frame_kind)
            KIND_DATA: begin
                if (data_closes) begin
                    next_kind  = KIND_FLUSH;
                    desc_last  = 1'b1;
                    desc_count = frame_first ? ended_index + 9'd1 : ended_index + 9'd65;
                end else begin
                    next_kind  = ended ? KIND_FILL : KIND_DATA;
                    desc_count = frame_first ? 9'd320 : 9'd384;
                end
            end
            KIND_FILL: begin
                next_kind  = KIND_FLUSH;
                desc_last  = 1'b1;
                desc_count = last_index - 9'd319;
            end
            default: begin
                next_kind = KIND_IDLE;
            end
        endcase
    end

    // Each overlap word is read one emitted sample ahead. The word for
    // position 0 is fetched with position 511 of the previous frame.
    wire next_reads_buffer = (next_kind == KIND_DATA) || (next_kind == KIND_FILL);

    assign overlap_read = emit && position[0] &&
                          ((buffer_frame && position < 9'd127) || (frame_end && next_reads_buffer));
    assign overlap_read_address = frame_end ? {write_half, 6'd0} : {~write_half, position[6:1] + 6'd1};

    // Only data frames write the overlap, because a fill frame is always
    // followed by a flush frame.
    assign overlap_write         = emit && tail_part && position[0] && (frame_kind == KIND_DATA);
    assign overlap_write_address = {write_half, position[6:1]};

    // frame sequencing
    always @(posedge clk) begin
        if (rst) begin
            frame_active <= 1'b0;
            frame_kind   <= KIND_IDLE;
            frame_first  <= 1'b0;
            position     <= 9'd0;
            input_ended  <= 1'b0;
            last_index   <= 9'd0;
            record_set   <= 1'b0;
            write_half   <= 1'b0;
        end else if (start) begin
            frame_active <= 1'b1;
            frame_kind   <= KIND_DATA;
            frame_first  <= 1'b1;
            position     <= 9'd0;
            input_ended  <= 1'b0;
            record_set   <= in_set;
        end else if (emit) begin
            position <= position + 9'd1;
            if (ended_now) begin
                input_ended <= 1'b1;
                last_index  <= input_index;
            end
            if (frame_end) begin
                frame_active <= (next_kind != KIND_IDLE);
                frame_kind   <= next_kind;
                frame_first  <= 1'b0;
                write_half   <= ~write_half;
            end
        end
    end

    // even half of an overlap word
    always @(posedge clk) begin
        if (emit && tail_part && !position[0])
            even_pair <= pair;
    end

    // forward transform input
    always @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
            out_data  <= 32'd0;
            desc_push <= 1'b0;
            desc_data <= 13'd0;
        end else begin
            out_valid <= emit;
            if (emit)
                out_data <= {pair[23], pair[23:12], 3'b000, pair[11], pair[11:0], 3'b000};
            desc_push <= emit && frame_end;
            if (emit && frame_end)
                desc_data <= {frame_kind == KIND_FLUSH, frame_first && (frame_kind == KIND_DATA),
                              desc_last, record_set, desc_count};
        end
    end

    // record starts and overlap buffer access
    always @(posedge clk) begin
        if (!rst) begin
            assert (!(start && !in_first));
            assert (!(overlap_read && overlap_write && overlap_read_address == overlap_write_address));
        end
    end

endmodule
