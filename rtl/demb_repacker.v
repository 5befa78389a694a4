// ====================================================================
// demb_repacker.v
// Mixed-mode spectra packed for the inverse transform
// ====================================================================

module demb_repacker (
    input  wire        clk,
    input  wire        rst,

    input  wire        mixed_valid,
    input  wire        mixed_start,
    input  wire [63:0] mixed_data,
    input  wire [12:0] frame_desc,

    output reg         inv_valid,
    output reg  [31:0] inv_data,
    output reg         odesc_push,
    output reg  [12:0] odesc_data
);

    localparam FLUSH_DESC = 13'h1000;

    function [15:0] limit;
        input [16:0] value;
        begin
            if (value[16] == value[15])
                limit = value[15:0];
            else
                limit = value[16] ? 16'h8000 : 16'h7fff;
        end
    endfunction

    // ----------------------------------------------------------------
    // Fill
    // ----------------------------------------------------------------

    // Results arrive in the order D(k), C(k), D(256-k), C(256-k) for
    // k = 1 .. 127, then D(128), C(128), and P(0), P(256) together.
    reg [8:0] count;

    wire [8:0] step   = mixed_start ? 9'd0 : count;
    wire       tail   = (step[8:2] == 7'd127);
    wire [7:0] bin    = {1'b0, step[8:2]} + 8'd1;
    wire [7:0] mirror = ~{1'b0, step[8:2]};

    always @(posedge clk) begin
        if (rst)
            count <= 9'd0;
        else if (mixed_valid)
            count <= step + 9'd1;
    end

    reg [12:0] fill_desc;

    always @(posedge clk) begin
        if (rst)
            fill_desc <= 13'd0;
        else if (mixed_valid & mixed_start)
            fill_desc <= frame_desc;
    end

    // packed pairs
    reg [31:0] mixed_d;

    always @(posedge clk) begin
        if (mixed_valid)
            mixed_d <= mixed_data[31:0];
    end

    wire signed [15:0] d_re = mixed_d[15:0];
    wire signed [15:0] d_im = mixed_d[31:16];
    wire signed [15:0] c_re = mixed_data[15:0];
    wire signed [15:0] c_im = mixed_data[31:16];

    wire signed [16:0] lower_re = d_re - c_im;
    wire signed [16:0] lower_im = d_im + c_re;
    wire signed [16:0] upper_re = d_re + c_im;
    wire signed [16:0] upper_im = c_re - d_im;

    wire [31:0] packed_lower = {limit(lower_im), limit(lower_re)};
    wire [31:0] packed_upper = {limit(upper_im), limit(upper_re)};

    // word at k holds P(k) and P(k+256), word at 256-k holds P(256-k) and P(512-k)
    reg [31:0] near_lower;
    reg [31:0] near_upper;
    reg [31:0] far_lower;
    reg [31:0] far_upper;

    wire pair_bin_done    = mixed_valid & ~tail & (step[1:0] == 2'd1);
    wire pair_mirror_done = mixed_valid & ~tail & (step[1:0] == 2'd3);
    wire middle_done      = mixed_valid & tail & (step[1:0] == 2'd1);
    wire edge_done        = mixed_valid & tail & (step[1:0] == 2'd2);

    always @(posedge clk) begin
        if (pair_bin_done | middle_done)
            near_lower <= packed_lower;
        if (edge_done)
            near_lower <= mixed_data[31:0];
        if (pair_mirror_done | middle_done)
            near_upper <= packed_upper;
        if (edge_done)
            near_upper <= mixed_data[63:32];
        if (pair_mirror_done)
            far_lower <= packed_lower;
        if (pair_bin_done)
            far_upper <= packed_upper;
    end

    // bank writes
    reg       write;
    reg       write_far;
    reg       write_last;
    reg [7:0] write_address;
    reg       far_due;
    reg [7:0] far_address;

    always @(posedge clk) begin
        if (rst) begin
            write      <= 1'b0;
            write_far  <= 1'b0;
            write_last <= 1'b0;
            far_due    <= 1'b0;
        end else begin
            write      <= pair_mirror_done | middle_done | edge_done | far_due;
            write_far  <= far_due;
            write_last <= edge_done;
            far_due    <= pair_mirror_done;
        end
    end

    always @(posedge clk) begin
        if (pair_mirror_done) begin
            write_address <= bin;
            far_address   <= mirror;
        end else if (far_due) begin
            write_address <= far_address;
        end else if (middle_done) begin
            write_address <= 8'd128;
        end else if (edge_done) begin
            write_address <= 8'd0;
        end
    end

    // ----------------------------------------------------------------
    // Frame hand-over
    // ----------------------------------------------------------------

    reg        fill_bank;
    reg        pending;
    reg        pending_bank;
    reg [12:0] pending_desc;
    reg        streaming;
    reg        stream_flush;
    reg        stream_bank;
    reg [8:0]  position;
    reg        flush_due;

    wire frame_done  = write & write_last;
    wire stream_end  = streaming & (position == 9'd511);
    wire stream_free = ~streaming | stream_end;
    wire start_flush = stream_free & flush_due;
    wire start_frame = stream_free & ~flush_due & pending;

    always @(posedge clk) begin
        if (rst) begin
            fill_bank    <= 1'b0;
            pending      <= 1'b0;
            pending_bank <= 1'b0;
            pending_desc <= 13'd0;
        end else if (frame_done) begin
            fill_bank    <= ~fill_bank;
            pending      <= 1'b1;
            pending_bank <= fill_bank;
            pending_desc <= fill_desc;
        end else if (start_frame) begin
            pending <= 1'b0;
        end
    end

    // stream to the inverse transform
    always @(posedge clk) begin
        if (rst) begin
            streaming    <= 1'b0;
            stream_flush <= 1'b0;
            stream_bank  <= 1'b0;
            position     <= 9'd0;
            flush_due    <= 1'b0;
            odesc_push   <= 1'b0;
            odesc_data   <= 13'd0;
        end else if (start_flush) begin
            streaming    <= 1'b1;
            stream_flush <= 1'b1;
            position     <= 9'd0;
            flush_due    <= 1'b0;
            odesc_push   <= 1'b1;
            odesc_data   <= FLUSH_DESC;
        end else if (start_frame) begin
            streaming    <= 1'b1;
            stream_flush <= 1'b0;
            stream_bank  <= pending_bank;
            position     <= 9'd0;
            flush_due    <= pending_desc[10];
            odesc_push   <= 1'b1;
            odesc_data   <= pending_desc;
        end else begin
            odesc_push <= 1'b0;
            if (stream_end)
                streaming <= 1'b0;
            else if (streaming)
                position <= position + 9'd1;
        end
    end

    // words are read in bit-reversed order, one every second cycle
    wire       read = streaming & ~stream_flush & ~position[0];
    wire [7:0] read_address;

    genvar i;

    generate
        for (i = 0; i < 8; i = i + 1) begin : g_bitrev
            assign read_address[i] = position[8-i];
        end
    endgenerate

    // ----------------------------------------------------------------
    // Ping-pong banks
    // ----------------------------------------------------------------

    wire        write0 = write & ~fill_bank;
    wire        write1 = write & fill_bank;
    wire [63:0] write_data = write_far ? {far_upper, far_lower} : {near_upper, near_lower};
    wire [63:0] read_data0;
    wire [63:0] read_data1;

    demb_sram_256x64 u_bank0 (
        .clk        (clk),
        .enable     (write0 | (read & ~stream_bank)),
        .write      (write0),
        .address    (write0 ? write_address : read_address),
        .write_data (write_data),
        .read_data  (read_data0)
    );

    demb_sram_256x64 u_bank1 (
        .clk        (clk),
        .enable     (write1 | (read & stream_bank)),
        .write      (write1),
        .address    (write1 ? write_address : read_address),
        .write_data (write_data),
        .read_data  (read_data1)
    );

    // ----------------------------------------------------------------
    // Sample output
    // ----------------------------------------------------------------

    reg        sample_due;
    reg        sample_even;
    reg        sample_flush;
    reg        sample_bank;
    reg [31:0] upper_sample;

    always @(posedge clk) begin
        if (rst) begin
            sample_due   <= 1'b0;
            sample_even  <= 1'b0;
            sample_flush <= 1'b0;
            sample_bank  <= 1'b0;
        end else begin
            sample_due   <= streaming;
            sample_even  <= ~position[0];
            sample_flush <= stream_flush;
            sample_bank  <= stream_bank;
        end
    end

    wire [63:0] read_data = sample_bank ? read_data1 : read_data0;

    always @(posedge clk) begin
        if (sample_due & sample_even & ~sample_flush)
            upper_sample <= read_data[63:32];
    end

    always @(posedge clk) begin
        if (rst) begin
            inv_valid <= 1'b0;
            inv_data  <= 32'd0;
        end else begin
            inv_valid <= sample_due;
            if (sample_due) begin
                if (sample_flush)
                    inv_data <= 32'd0;
                else if (sample_even)
                    inv_data <= read_data[31:0];
                else
                    inv_data <= upper_sample;
            end
        end
    end

    // checks
    always @(posedge clk) if (!rst) assert (!(read && write && (stream_bank == fill_bank)));
    always @(posedge clk) if (!rst) assert (!(frame_done && pending && !start_frame));
    always @(posedge clk) if (!rst) assert (!(far_due && (pair_mirror_done || middle_done || edge_done)));

endmodule
