// ====================================================================
// demb_reset_sync.v
// Reset synchronizer, asynchronous assert
// ====================================================================

module demb_reset_sync (
    input  wire clk,
    input  wire reset_n_in,
    output wire reset_out
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge reset_n_in) begin
        if (!reset_n_in) begin
            stage1 <= 1'b1;
            stage2 <= 1'b1;
        end else begin
            stage1 <= 1'b0;
            stage2 <= stage1;
        end
    end

    assign reset_out = stage2;

endmodule
