// ====================================================================
// demb_mm_product.v
// First stage of a 16 by 17 multiply
// ====================================================================

module demb_mm_product (
    input  wire               clk,
    input  wire signed [15:0] coefficient,
    input  wire signed [16:0] sample,
    output reg  signed [24:0] upper,
    output reg  signed [23:0] lower
);

    // sample split into signed upper bits and an unsigned lower byte
    wire signed [8:0] sample_upper = sample[16:8];
    wire signed [8:0] sample_lower = {1'b0, sample[7:0]};

    always @(posedge clk) begin
        upper <= coefficient * sample_upper;
        lower <= coefficient * sample_lower;
    end

endmodule
