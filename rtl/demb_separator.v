// ====================================================================
// demb_separator.v
// Leg spectra from bins k and N-k
// ====================================================================

module demb_separator (
    input  wire        clk,
    input  wire        rst,

    input  wire        fwd_valid,
    input  wire [31:0] fwd_data,
    input  wire [8:0]  fwd_index,

    input  wire        desc_valid,
    input  wire [12:0] desc_data,
    output wire        desc_pop,

    output reg         frame_ready,
    output reg         frame_bank,
    output reg  [12:0] frame_desc,

    input  wire        read,
    input  wire        read_bank,
    input  wire [7:0]  read_address,
    input  wire        read_second,
    input  wire        load,
    input  wire [1:0]  load_mode,
    output reg  [67:0] spectra
);

    localparam MODE_HIGH = 2'd1;
    localparam MODE_DC   = 2'd2;

    // bank writes
    reg [31:0] even_sample;
    reg        write_bank;

    wire       flush_frame = desc_data[12];
    wire       frame_end   = fwd_valid & (fwd_index == 9'd511);
    wire       write       = fwd_valid & fwd_index[0] & ~flush_frame;
    wire [7:0] write_address;

    genvar i;

    generate
        for (i = 0; i < 8; i = i + 1) begin : g_bitrev
            assign write_address[i] = fwd_index[8-i];
        end
    endgenerate

    always @(posedge clk) begin
        if (fwd_valid & ~fwd_index[0])
            even_sample <= fwd_data;
    end

    assign desc_pop = frame_end;

    // frame hand-over
    always @(posedge clk) begin
        if (rst) begin
            write_bank  <= 1'b0;
            frame_ready <= 1'b0;
            frame_bank  <= 1'b0;
            frame_desc  <= 13'd0;
        end else begin
            frame_ready <= frame_end & ~flush_frame;
            if (frame_end & ~flush_frame) begin
                write_bank <= ~write_bank;
                frame_bank <= write_bank;
                frame_desc <= desc_data;
            end
        end
    end

    // ping-pong banks
    wire [63:0] read_data0;
    wire [63:0] read_data1;
    wire [63:0] write_data = {fwd_data, even_sample};

    wire write0 = write & ~write_bank;
    wire write1 = write & write_bank;

    demb_sram_256x64 u_bank0 (
        .clk        (clk),
        .enable     (write0 | (read & ~read_bank)),
        .write      (write0),
        .address    (write0 ? write_address : read_address),
        .write_data (write_data),
        .read_data  (read_data0)
    );

    demb_sram_256x64 u_bank1 (
        .clk        (clk),
        .enable     (write1 | (read & read_bank)),
        .write      (write1),
        .address    (write1 ? write_address : read_address),
        .write_data (write_data),
        .read_data  (read_data1)
    );

    // word capture
    reg        returned;
    reg        returned_bank;
    reg        returned_second;
    reg [63:0] first_word;
    reg [63:0] second_word;

    always @(posedge clk) begin
        if (rst) begin
            returned        <= 1'b0;
            returned_bank   <= 1'b0;
            returned_second <= 1'b0;
        end else begin
            returned        <= read;
            returned_bank   <= read_bank;
            returned_second <= read_second;
        end
    end

    wire [63:0] read_data = returned_bank ? read_data1 : read_data0;

    always @(posedge clk) begin
        if (returned & ~returned_second)
            first_word <= read_data;
        if (returned & returned_second)
            second_word <= read_data;
    end

    // separation sums
    wire high = (load_mode == MODE_HIGH);

    wire [15:0] bin_re    = high ? second_word[15:0]  : first_word[15:0];
    wire [15:0] bin_im    = high ? second_word[31:16] : first_word[31:16];
    wire [15:0] mirror_re = high ? first_word[47:32]  : second_word[47:32];
    wire [15:0] mirror_im = high ? first_word[63:48]  : second_word[63:48];

    wire [16:0] bin_re_wide    = {bin_re[15], bin_re};
    wire [16:0] bin_im_wide    = {bin_im[15], bin_im};
    wire [16:0] mirror_re_wide = {mirror_re[15], mirror_re};
    wire [16:0] mirror_im_wide = {mirror_im[15], mirror_im};

    // The sums are passed unrounded, twice the leg spectra. The mode
    // matrix takes the factor 1/2 into its own rounding, because a
    // rounding here follows the spectrum of a tone and collects at one
    // frame position.
    wire [16:0] a_re_sum = bin_re_wide + mirror_re_wide;
    wire [16:0] a_im_sum = bin_im_wide - mirror_im_wide;
    wire [16:0] b_re_sum = bin_im_wide + mirror_im_wide;
    wire [16:0] b_im_sum = mirror_re_wide - bin_re_wide;

    always @(posedge clk) begin
        if (load) begin
            if (load_mode == MODE_DC)
                spectra <= {second_word[63:48], 1'b0, second_word[31:16], 1'b0, second_word[47:32], 1'b0, second_word[15:0], 1'b0};
            else
                spectra <= {b_im_sum, b_re_sum, a_im_sum, a_re_sum};
        end
    end

    // checks
    always @(posedge clk) if (!rst) assert (!fwd_valid || desc_valid);
    always @(posedge clk) if (!rst) assert (!(read && write && (read_bank == write_bank)));

endmodule
