// ====================================================================
// demb_bypass.v
// Differential and common mode from raw legs
// ====================================================================

module demb_bypass (
    input  wire        clk,
    input  wire        rst,
    input  wire        in_valid,
    input  wire [23:0] in_pair,
    input  wire        in_last,
    output wire        in_ready,
    output reg         out_valid,
    output reg  [31:0] out_data,
    output reg         out_last,
    input  wire        out_ready
);

    // legs, sign extended
    wire [12:0] leg_a = {in_pair[11], in_pair[11:0]};
    wire [12:0] leg_b = {in_pair[23], in_pair[23:12]};

    wire [12:0] difference = leg_a - leg_b;
    wire [12:0] sum        = leg_a + leg_b;

    // (A - B) * 8 and (A + B) * 4 fit 16 bits without saturation
    wire [15:0] differential = {difference, 3'b000};
    wire [15:0] common_mode  = {sum[12], sum, 2'b00};

    assign in_ready = !out_valid || out_ready;

    always @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
            out_data  <= 32'd0;
            out_last  <= 1'b0;
        end else if (in_ready) begin
            out_valid <= in_valid;
            if (in_valid) begin
                out_data <= {common_mode, differential};
                out_last <= in_last;
            end
        end
    end

endmodule
