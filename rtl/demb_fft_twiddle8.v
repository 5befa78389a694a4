// ====================================================================
// demb_fft_twiddle8.v
// Constant twiddle multiplier of the 8-point stage pair
// ====================================================================

module demb_fft_twiddle8 #(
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

    // The weights are W(0), W(64), W(128) and W(192), so every product
    // is a sum or difference of the two parts times 11585, or a swap.
    localparam signed [15:0] ROOT_HALF = 16'sd11585;

    // frame position of in_data
    reg [2:0] position;

    always @(posedge clk) begin
        if (rst)
            position <= START[2:0];
        else if (in_valid)
            position <= position + 3'd1;
    end

    // power of W(64) from the quarter and its offset
    reg [1:0] power;

    always @(*) begin
        case (position)
            3'd3:    power = 2'd2;
            3'd5:    power = 2'd1;
            3'd7:    power = 2'd3;
            default: power = 2'd0;
        endcase
    end

    wire signed [15:0] sample_re = in_data[15:0];
    wire signed [15:0] sample_im = in_data[31:16];

    reg signed [30:0] scaled_re;
    reg signed [30:0] scaled_im;
    reg        [31:0] held;
    reg        [1:0]  held_power;
    reg               product_valid;

    always @(posedge clk) begin
        if (rst) begin
            product_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            product_valid <= in_valid;
            out_valid <= product_valid;
        end
    end

    always @(posedge clk) begin
        if (in_valid) begin
            scaled_re <= sample_re * ROOT_HALF;
            scaled_im <= sample_im * ROOT_HALF;
            held <= in_data;
            held_power <= power;
        end
    end

    wire signed [32:0] scaled_re_wide = {{2{scaled_re[30]}}, scaled_re};
    wire signed [32:0] scaled_im_wide = {{2{scaled_im[30]}}, scaled_im};
    wire signed [32:0] sum_product = scaled_im_wide + scaled_re_wide;
    wire signed [32:0] difference_product = scaled_im_wide - scaled_re_wide;

    // round and limit, on the product or its negative
    function [15:0] round;
        input signed [32:0] value;
        input               negative;
        reg   signed [33:0] offset;
        reg   signed [33:0] scaled;
        begin
            if (negative)
                offset = 34'sd8192 - value;
            else
                offset = value + 34'sd8192;
            scaled = offset >>> 14;
            if (scaled > 34'sd32767)
                round = 16'h7fff;
            else if (scaled < -34'sd32768)
                round = 16'h8000;
            else
                round = scaled[15:0];
        end
    endfunction

    function [15:0] negate;
        input [15:0] value;
        begin
            if (value == 16'h8000)
                negate = 16'h7fff;
            else
                negate = -value;
        end
    endfunction

    // conjugate weights in the inverse
    always @(posedge clk) begin
        if (product_valid) begin
            case ({INVERSE != 0, held_power})
                3'b001:  out_data <= {round(difference_product, 1'b0), round(sum_product, 1'b0)};
                3'b010:  out_data <= {negate(held[15:0]), held[31:16]};
                3'b011:  out_data <= {round(sum_product, 1'b1), round(difference_product, 1'b0)};
                3'b101:  out_data <= {round(sum_product, 1'b0), round(difference_product, 1'b1)};
                3'b110:  out_data <= {held[15:0], negate(held[31:16])};
                3'b111:  out_data <= {round(difference_product, 1'b1), round(sum_product, 1'b1)};
                default: out_data <= held;
            endcase
        end
    end

endmodule
