// ====================================================================
// demb_fft_twiddle.v
// Twiddle multiplier of one FFT stage pair
// ====================================================================

module demb_fft_twiddle #(
    parameter POINTS  = 512,
    parameter INVERSE = 0,
    parameter START   = 0
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        in_valid,
    input  wire [31:0] in_data,
    output reg         out_valid,
    output reg  [31:0] out_data
);

    localparam SPAN         = 512 / POINTS;
    localparam QUARTER_MASK = POINTS / 4 - 1;
    localparam QUARTER_BIT  = log2(POINTS) - 2;

    function integer log2;
        input integer value;
        integer shifted;
        begin
            log2 = 0;
            shifted = value;
            while (shifted > 1) begin
                shifted = shifted >> 1;
                log2 = log2 + 1;
            end
        end
    endfunction

    // exponent lookup, two samples ahead of in_data
    reg  [8:0] position;

    always @(posedge clk) begin
        if (rst)
            position <= START[8:0];
        else if (in_valid)
            position <= position + 9'd1;
    end

    wire [1:0] quarter = position[QUARTER_BIT +: 2];
    wire [8:0] index = position & QUARTER_MASK[8:0];
    reg  [8:0] multiple;

    always @(*) begin
        case (quarter)
            2'd0: multiple = 9'd0;
            2'd1: multiple = index << 1;
            2'd2: multiple = index;
            2'd3: multiple = index + (index << 1);
        endcase
    end

    reg  [8:0]  exponent;
    wire [15:0] table_re;
    wire [15:0] table_im;
    reg  [15:0] weight_re;
    reg  [15:0] weight_im;

    always @(posedge clk) begin
        if (in_valid) begin
            exponent <= multiple * SPAN[8:0];
            weight_re <= table_re;
            weight_im <= table_im;
        end
    end

    demb_fft_twiddle_rom u_rom (
        .exponent   (exponent),
        .twiddle_re (table_re),
        .twiddle_im (table_im)
    );

    // ----------------------------------------------------------------
    // Three-multiplier complex product
    // ----------------------------------------------------------------

    // re = wr (xr + xi) - xi (wr + wi), im = wr (xr + xi) + xr (wi - wr),
    // with wi negated in the inverse for the conjugate weight.
    wire signed [16:0] weight_re_wide = {weight_re[15], weight_re};
    wire signed [16:0] weight_im_sign = {weight_im[15], weight_im};
    wire signed [16:0] weight_im_wide = INVERSE ? -weight_im_sign : weight_im_sign;

    reg signed [15:0] sample_re;
    reg signed [15:0] sample_im;
    reg signed [16:0] sample_sum;
    reg signed [15:0] factor_re;
    reg signed [16:0] factor_sum;
    reg signed [16:0] factor_difference;
    reg               sample_valid;

    always @(posedge clk) begin
        if (in_valid) begin
            sample_re <= in_data[15:0];
            sample_im <= in_data[31:16];
            sample_sum <= $signed(in_data[15:0]) + $signed(in_data[31:16]);
            factor_re <= weight_re;
            factor_sum <= weight_re_wide + weight_im_wide;
            factor_difference <= weight_im_wide - weight_re_wide;
        end
    end

    // Each product is split on the weight factor's upper and lower bytes
    // and joined in the next stage, because a whole 17 by 16 product
    // does not fit one cycle.
    wire signed [8:0] re_upper         = {factor_re[15], factor_re[15:8]};
    wire signed [8:0] re_lower         = {1'b0, factor_re[7:0]};
    wire signed [8:0] sum_upper        = factor_sum[16:8];
    wire signed [8:0] sum_lower        = {1'b0, factor_sum[7:0]};
    wire signed [8:0] difference_upper = factor_difference[16:8];
    wire signed [8:0] difference_lower = {1'b0, factor_difference[7:0]};

    reg signed [25:0] shared_upper;
    reg signed [25:0] shared_lower;
    reg signed [25:0] re_side_upper;
    reg signed [25:0] re_side_lower;
    reg signed [25:0] im_side_upper;
    reg signed [25:0] im_side_lower;
    reg               product_valid;

    always @(posedge clk) begin
        if (sample_valid) begin
            shared_upper <= sample_sum * re_upper;
            shared_lower <= sample_sum * re_lower;
            re_side_upper <= sample_im * sum_upper;
            re_side_lower <= sample_im * sum_lower;
            im_side_upper <= sample_re * difference_upper;
            im_side_lower <= sample_re * difference_lower;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            sample_valid <= 1'b0;
            product_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            sample_valid <= in_valid;
            product_valid <= sample_valid;
            out_valid <= product_valid;
        end
    end

    // ----------------------------------------------------------------
    // Round and limit
    // ----------------------------------------------------------------

    function [15:0] round;
        input signed [33:0] value;
        reg   signed [33:0] scaled;
        begin
            scaled = (value + 34'sd8192) >>> 14;
            if (scaled > 34'sd32767)
                round = 16'h7fff;
            else if (scaled < -34'sd32768)
                round = 16'h8000;
            else
                round = scaled[15:0];
        end
    endfunction

    wire signed [25:0] re_upper_total = shared_upper - re_side_upper;
    wire signed [25:0] im_upper_total = shared_upper + im_side_upper;
    wire signed [33:0] shared_lower_wide  = {{8{shared_lower[25]}}, shared_lower};
    wire signed [33:0] re_side_lower_wide = {{8{re_side_lower[25]}}, re_side_lower};
    wire signed [33:0] im_side_lower_wide = {{8{im_side_lower[25]}}, im_side_lower};
    wire signed [33:0] product_re = $signed({re_upper_total, 8'd0}) + shared_lower_wide - re_side_lower_wide;
    wire signed [33:0] product_im = $signed({im_upper_total, 8'd0}) + shared_lower_wide + im_side_lower_wide;

    always @(posedge clk) begin
        if (product_valid)
            out_data <= {round(product_im), round(product_re)};
    end

endmodule
