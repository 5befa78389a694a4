// ====================================================================
// demb_mm_saturate.v
// Rounded result limited to 16 bits
// ====================================================================

module demb_mm_saturate (
    input  wire [20:0] value,
    output wire [15:0] limited
);

    wire upper_same = (value[20:15] == 6'b000000) | (value[20:15] == 6'b111111);

    assign limited = upper_same ? value[15:0] : (value[20] ? 16'h8000 : 16'h7fff);

endmodule
