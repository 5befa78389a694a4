// ====================================================================
// demb_fft_delay_shift.v
// Short shift-register delay line of the FFT
// ====================================================================

module demb_fft_delay_shift #(
    parameter DEPTH = 1
) (
    input  wire        clk,
    input  wire        advance,
    input  wire [31:0] delay_in,
    output wire [31:0] delay_out
);

    reg [31:0] line [0:DEPTH-1];
    integer    i;

    // Odd words hold the complement, so the kit's flops, whose only
    // output is inverted, chain without an inverter per link.
    always @(posedge clk) begin
        if (advance) begin
            line[0] <= delay_in;
            for (i = 1; i < DEPTH; i = i + 1)
                line[i] <= ~line[i-1];
        end
    end

    assign delay_out = (DEPTH % 2 == 0) ? ~line[DEPTH-1] : line[DEPTH-1];

endmodule
