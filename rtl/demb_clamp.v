// ====================================================================
// demb_clamp.v
// Isolation clamps on DSP outputs
// ====================================================================

module demb_clamp #(
    parameter WIDTH = 1
) (
    input  wire             enable,
    input  wire [WIDTH-1:0] from_dsp,
    output wire [WIDTH-1:0] to_ao
);

    genvar i;

    // kit cells, so that synthesis cannot merge a clamp into AO logic
    generate
        for (i = 0; i < WIDTH; i = i + 1) begin : g_bit
            (* keep *)
            AND2x2_ASAP7_75t_R u_and (
                .A (from_dsp[i]),
                .B (enable),
                .Y (to_ao[i])
            );
        end
    endgenerate

endmodule
