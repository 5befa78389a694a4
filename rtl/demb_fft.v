// ====================================================================
// demb_fft.v
// 512-point radix-2^2 delay-feedback FFT
// ====================================================================

module demb_fft #(
    parameter INVERSE = 0
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        in_valid,
    input  wire [31:0] in_data,
    output wire        out_valid,
    output wire [31:0] out_data,
    output reg  [8:0]  out_index
);

    // ----------------------------------------------------------------
    // Stage positions
    // ----------------------------------------------------------------

    // Samples held in the delays ahead of each stage. A stage counts
    // frame positions from the first sample after reset, which is this
    // many positions before frame 0.
    localparam AHEAD_STAGE256   = INVERSE ? 255 : 0;
    localparam AHEAD_STAGE128   = INVERSE ? 127 : 256;
    localparam AHEAD_TWIDDLE512 = INVERSE ? 127 : 384;
    localparam AHEAD_STAGE64    = INVERSE ? 63  : 384;
    localparam AHEAD_STAGE32    = INVERSE ? 31  : 448;
    localparam AHEAD_TWIDDLE128 = INVERSE ? 31  : 480;
    localparam AHEAD_STAGE16    = INVERSE ? 15  : 480;
    localparam AHEAD_STAGE8     = INVERSE ? 7   : 496;
    localparam AHEAD_TWIDDLE32  = INVERSE ? 7   : 504;
    localparam AHEAD_STAGE4     = INVERSE ? 3   : 504;
    localparam AHEAD_STAGE2     = INVERSE ? 1   : 508;
    localparam AHEAD_TWIDDLE8   = INVERSE ? 1   : 510;
    localparam AHEAD_STAGE1     = INVERSE ? 0   : 510;

    // ----------------------------------------------------------------
    // Input register
    // ----------------------------------------------------------------

    reg        sample_valid;
    reg [31:0] sample;

    always @(posedge clk) begin
        if (rst)
            sample_valid <= 1'b0;
        else
            sample_valid <= in_valid;
    end

    always @(posedge clk) begin
        if (in_valid)
            sample <= in_data;
    end

    // ----------------------------------------------------------------
    // Stage chain
    // ----------------------------------------------------------------

    wire        stage256_out_valid;
    wire        stage128_out_valid;
    wire        stage64_out_valid;
    wire        stage32_out_valid;
    wire        stage16_out_valid;
    wire        stage8_out_valid;
    wire        stage4_out_valid;
    wire        stage2_out_valid;
    wire        stage1_out_valid;
    wire        twiddle512_out_valid;
    wire        twiddle128_out_valid;
    wire        twiddle32_out_valid;
    wire        twiddle8_out_valid;
    wire [31:0] stage256_out;
    wire [31:0] stage128_out;
    wire [31:0] stage64_out;
    wire [31:0] stage32_out;
    wire [31:0] stage16_out;
    wire [31:0] stage8_out;
    wire [31:0] stage4_out;
    wire [31:0] stage2_out;
    wire [31:0] stage1_out;
    wire [31:0] twiddle512_out;
    wire [31:0] twiddle128_out;
    wire [31:0] twiddle32_out;
    wire [31:0] twiddle8_out;

    // forward DIF from the long delays, inverse DIT from the short ones
    wire [31:0] stage256_in   = INVERSE ? stage128_out   : sample;
    wire [31:0] stage128_in   = INVERSE ? twiddle512_out : stage256_out;
    wire [31:0] twiddle512_in = INVERSE ? stage64_out    : stage128_out;
    wire [31:0] stage64_in    = INVERSE ? stage32_out    : twiddle512_out;
    wire [31:0] stage32_in    = INVERSE ? twiddle128_out : stage64_out;
    wire [31:0] twiddle128_in = INVERSE ? stage16_out    : stage32_out;
    wire [31:0] stage16_in    = INVERSE ? stage8_out     : twiddle128_out;
    wire [31:0] stage8_in     = INVERSE ? twiddle32_out  : stage16_out;
    wire [31:0] twiddle32_in  = INVERSE ? stage4_out     : stage8_out;
    wire [31:0] stage4_in     = INVERSE ? stage2_out     : twiddle32_out;
    wire [31:0] stage2_in     = INVERSE ? twiddle8_out   : stage4_out;
    wire [31:0] twiddle8_in   = INVERSE ? stage1_out     : stage2_out;
    wire [31:0] stage1_in     = INVERSE ? sample         : twiddle8_out;

    wire        stage256_in_valid    = INVERSE ? stage128_out_valid   : sample_valid;
    wire        stage128_in_valid    = INVERSE ? twiddle512_out_valid : stage256_out_valid;
    wire        twiddle512_in_valid  = INVERSE ? stage64_out_valid    : stage128_out_valid;
    wire        stage64_in_valid     = INVERSE ? stage32_out_valid    : twiddle512_out_valid;
    wire        stage32_in_valid     = INVERSE ? twiddle128_out_valid : stage64_out_valid;
    wire        twiddle128_in_valid  = INVERSE ? stage16_out_valid    : stage32_out_valid;
    wire        stage16_in_valid     = INVERSE ? stage8_out_valid     : twiddle128_out_valid;
    wire        stage8_in_valid      = INVERSE ? twiddle32_out_valid  : stage16_out_valid;
    wire        twiddle32_in_valid   = INVERSE ? stage4_out_valid     : stage8_out_valid;
    wire        stage4_in_valid      = INVERSE ? stage2_out_valid     : twiddle32_out_valid;
    wire        stage2_in_valid      = INVERSE ? twiddle8_out_valid   : stage4_out_valid;
    wire        twiddle8_in_valid    = INVERSE ? stage1_out_valid     : stage2_out_valid;
    wire        stage1_in_valid      = INVERSE ? sample_valid         : twiddle8_out_valid;

    assign out_data = INVERSE ? stage256_out : stage1_out;

    // ----------------------------------------------------------------
    // 256 and 128-sample stages in register files
    // ----------------------------------------------------------------

    wire [31:0] delay256_in;
    wire [31:0] delay256_out;
    wire        delay256_write;
    wire [6:0]  delay256_write_address;
    wire [63:0] delay256_write_data;
    wire        delay256_read;
    wire [6:0]  delay256_read_address;
    wire [63:0] delay256_read_data;

    demb_fft_butterfly #(
        .DEPTH   (256),
        .INVERSE (INVERSE),
        .ROTATE  (INVERSE),
        .START   ((512 - AHEAD_STAGE256) % 512)
    ) u_stage256 (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (stage256_in_valid),
        .in_data   (stage256_in),
        .delay_out (delay256_out),
        .delay_in  (delay256_in),
        .out_valid (stage256_out_valid),
        .out_data  (stage256_out)
    );

    demb_fft_word_delay #(
        .ADDRESS_BITS (7)
    ) u_control256 (
        .clk                  (clk),
        .rst                  (rst),
        .advance              (stage256_in_valid),
        .delay_in             (delay256_in),
        .delay_out            (delay256_out),
        .memory_write         (delay256_write),
        .memory_write_address (delay256_write_address),
        .memory_write_data    (delay256_write_data),
        .memory_read          (delay256_read),
        .memory_read_address  (delay256_read_address),
        .memory_read_data     (delay256_read_data)
    );

    demb_regfile_128x64 u_delay256 (
        .clk           (clk),
        .write         (delay256_write),
        .write_address (delay256_write_address),
        .write_data    (delay256_write_data),
        .read          (delay256_read),
        .read_address  (delay256_read_address),
        .read_data     (delay256_read_data)
    );

    wire [31:0] delay128_in;
    wire [31:0] delay128_out;
    wire        delay128_write;
    wire [5:0]  delay128_write_address;
    wire [63:0] delay128_write_data;
    wire        delay128_read;
    wire [5:0]  delay128_read_address;
    wire [63:0] delay128_read_data;

    demb_fft_butterfly #(
        .DEPTH   (128),
        .INVERSE (INVERSE),
        .ROTATE  (1 - INVERSE),
        .START   ((512 - AHEAD_STAGE128) % 512)
    ) u_stage128 (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (stage128_in_valid),
        .in_data   (stage128_in),
        .delay_out (delay128_out),
        .delay_in  (delay128_in),
        .out_valid (stage128_out_valid),
        .out_data  (stage128_out)
    );

    demb_fft_word_delay #(
        .ADDRESS_BITS (6)
    ) u_control128 (
        .clk                  (clk),
        .rst                  (rst),
        .advance              (stage128_in_valid),
        .delay_in             (delay128_in),
        .delay_out            (delay128_out),
        .memory_write         (delay128_write),
        .memory_write_address (delay128_write_address),
        .memory_write_data    (delay128_write_data),
        .memory_read          (delay128_read),
        .memory_read_address  (delay128_read_address),
        .memory_read_data     (delay128_read_data)
    );

    demb_regfile_64x64 u_delay128 (
        .clk           (clk),
        .write         (delay128_write),
        .write_address (delay128_write_address),
        .write_data    (delay128_write_data),
        .read          (delay128_read),
        .read_address  (delay128_read_address),
        .read_data     (delay128_read_data)
    );

    // ----------------------------------------------------------------
    // Flip-flop stages
    // ----------------------------------------------------------------

    wire [31:0] delay64_in;
    wire [31:0] delay64_out;

    demb_fft_butterfly #(
        .DEPTH   (64),
        .INVERSE (INVERSE),
        .ROTATE  (INVERSE),
        .START   ((512 - AHEAD_STAGE64) % 512)
    ) u_stage64 (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (stage64_in_valid),
        .in_data   (stage64_in),
        .delay_out (delay64_out),
        .delay_in  (delay64_in),
        .out_valid (stage64_out_valid),
        .out_data  (stage64_out)
    );

    demb_fft_delay_bank #(
        .DEPTH  (64),
        .CHAINS (8)
    ) u_line64 (
        .clk       (clk),
        .rst       (rst),
        .advance   (stage64_in_valid),
        .delay_in  (delay64_in),
        .delay_out (delay64_out)
    );

    wire [31:0] delay32_in;
    wire [31:0] delay32_out;

    demb_fft_butterfly #(
        .DEPTH   (32),
        .INVERSE (INVERSE),
        .ROTATE  (1 - INVERSE),
        .START   ((512 - AHEAD_STAGE32) % 512)
    ) u_stage32 (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (stage32_in_valid),
        .in_data   (stage32_in),
        .delay_out (delay32_out),
        .delay_in  (delay32_in),
        .out_valid (stage32_out_valid),
        .out_data  (stage32_out)
    );

    demb_fft_delay_bank #(
        .DEPTH  (32),
        .CHAINS (8)
    ) u_line32 (
        .clk       (clk),
        .rst       (rst),
        .advance   (stage32_in_valid),
        .delay_in  (delay32_in),
        .delay_out (delay32_out)
    );

    wire [31:0] delay16_in;
    wire [31:0] delay16_out;

    demb_fft_butterfly #(
        .DEPTH   (16),
        .INVERSE (INVERSE),
        .ROTATE  (INVERSE),
        .START   ((512 - AHEAD_STAGE16) % 512)
    ) u_stage16 (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (stage16_in_valid),
        .in_data   (stage16_in),
        .delay_out (delay16_out),
        .delay_in  (delay16_in),
        .out_valid (stage16_out_valid),
        .out_data  (stage16_out)
    );

    demb_fft_delay_bank #(
        .DEPTH  (16),
        .CHAINS (4)
    ) u_line16 (
        .clk       (clk),
        .rst       (rst),
        .advance   (stage16_in_valid),
        .delay_in  (delay16_in),
        .delay_out (delay16_out)
    );

    wire [31:0] delay8_in;
    wire [31:0] delay8_out;

    demb_fft_butterfly #(
        .DEPTH   (8),
        .INVERSE (INVERSE),
        .ROTATE  (1 - INVERSE),
        .START   ((512 - AHEAD_STAGE8) % 512)
    ) u_stage8 (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (stage8_in_valid),
        .in_data   (stage8_in),
        .delay_out (delay8_out),
        .delay_in  (delay8_in),
        .out_valid (stage8_out_valid),
        .out_data  (stage8_out)
    );

    demb_fft_delay_bank #(
        .DEPTH  (8),
        .CHAINS (4)
    ) u_line8 (
        .clk       (clk),
        .rst       (rst),
        .advance   (stage8_in_valid),
        .delay_in  (delay8_in),
        .delay_out (delay8_out)
    );

    wire [31:0] delay4_in;
    wire [31:0] delay4_out;

    demb_fft_butterfly #(
        .DEPTH   (4),
        .INVERSE (INVERSE),
        .ROTATE  (INVERSE),
        .START   ((512 - AHEAD_STAGE4) % 512)
    ) u_stage4 (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (stage4_in_valid),
        .in_data   (stage4_in),
        .delay_out (delay4_out),
        .delay_in  (delay4_in),
        .out_valid (stage4_out_valid),
        .out_data  (stage4_out)
    );

    demb_fft_delay_shift #(
        .DEPTH (4)
    ) u_line4 (
        .clk       (clk),
        .advance   (stage4_in_valid),
        .delay_in  (delay4_in),
        .delay_out (delay4_out)
    );

    wire [31:0] delay2_in;
    wire [31:0] delay2_out;

    demb_fft_butterfly #(
        .DEPTH   (2),
        .INVERSE (INVERSE),
        .ROTATE  (1 - INVERSE),
        .START   ((512 - AHEAD_STAGE2) % 512)
    ) u_stage2 (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (stage2_in_valid),
        .in_data   (stage2_in),
        .delay_out (delay2_out),
        .delay_in  (delay2_in),
        .out_valid (stage2_out_valid),
        .out_data  (stage2_out)
    );

    demb_fft_delay_shift #(
        .DEPTH (2)
    ) u_line2 (
        .clk       (clk),
        .advance   (stage2_in_valid),
        .delay_in  (delay2_in),
        .delay_out (delay2_out)
    );

    wire [31:0] delay1_in;
    wire [31:0] delay1_out;

    demb_fft_butterfly #(
        .DEPTH   (1),
        .INVERSE (INVERSE),
        .ROTATE  (0),
        .START   ((512 - AHEAD_STAGE1) % 512),
        .DITHER  (1 - INVERSE)
    ) u_stage1 (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (stage1_in_valid),
        .in_data   (stage1_in),
        .delay_out (delay1_out),
        .delay_in  (delay1_in),
        .out_valid (stage1_out_valid),
        .out_data  (stage1_out)
    );

    demb_fft_delay_shift #(
        .DEPTH (1)
    ) u_line1 (
        .clk       (clk),
        .advance   (stage1_in_valid),
        .delay_in  (delay1_in),
        .delay_out (delay1_out)
    );

    // ----------------------------------------------------------------
    // Twiddle multipliers
    // ----------------------------------------------------------------

    // The table lookup takes two samples, so the exponent counters start
    // two positions ahead of the data.
    demb_fft_twiddle #(
        .POINTS  (512),
        .INVERSE (INVERSE),
        .START   ((514 - AHEAD_TWIDDLE512) % 512)
    ) u_twiddle512 (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (twiddle512_in_valid),
        .in_data   (twiddle512_in),
        .out_valid (twiddle512_out_valid),
        .out_data  (twiddle512_out)
    );

    demb_fft_twiddle #(
        .POINTS  (128),
        .INVERSE (INVERSE),
        .START   ((514 - AHEAD_TWIDDLE128) % 512)
    ) u_twiddle128 (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (twiddle128_in_valid),
        .in_data   (twiddle128_in),
        .out_valid (twiddle128_out_valid),
        .out_data  (twiddle128_out)
    );

    demb_fft_twiddle #(
        .POINTS  (32),
        .INVERSE (INVERSE),
        .START   ((514 - AHEAD_TWIDDLE32) % 512)
    ) u_twiddle32 (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (twiddle32_in_valid),
        .in_data   (twiddle32_in),
        .out_valid (twiddle32_out_valid),
        .out_data  (twiddle32_out)
    );

    demb_fft_twiddle8 #(
        .INVERSE (INVERSE),
        .START   ((512 - AHEAD_TWIDDLE8) % 512)
    ) u_twiddle8 (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (twiddle8_in_valid),
        .in_data   (twiddle8_in),
        .out_valid (twiddle8_out_valid),
        .out_data  (twiddle8_out)
    );

    // ----------------------------------------------------------------
    // Output position
    // ----------------------------------------------------------------

    // The first 511 results after reset come from the empty delays and
    // belong to no frame.
    wire       result_valid = INVERSE ? stage256_out_valid : stage1_out_valid;
    reg        primed;
    reg [8:0]  discarded;

    always @(posedge clk) begin
        if (rst) begin
            primed <= 1'b0;
            discarded <= 9'd0;
        end else if (result_valid && !primed) begin
            discarded <= discarded + 9'd1;
            primed <= (discarded == 9'd510);
        end
    end

    always @(posedge clk) begin
        if (rst)
            out_index <= 9'd0;
        else if (out_valid)
            out_index <= out_index + 9'd1;
    end

    assign out_valid = result_valid & primed;

endmodule
