// ====================================================================
// demb_output_stage.v
// Overlap trim and result beats
// ====================================================================

module demb_output_stage (
    input  wire        clk,
    input  wire        rst,
    input  wire        in_valid,
    input  wire [31:0] in_data,
    input  wire [8:0]  in_index,
    input  wire        desc_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [12:0] desc_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire        desc_pop,
    output reg         res_valid,
    output reg  [31:0] res_data,
    output reg         res_last
);

    // descriptor fields
    wire       desc_flush = desc_data[12];
    wire       desc_first = desc_data[11];
    wire       desc_last  = desc_data[10];
    wire [8:0] desc_count = desc_data[8:0];

    // kept window
    wire [8:0] keep_start  = desc_first ? 9'd128 : 9'd64;
    wire [8:0] keep_offset = in_index - keep_start;
    wire       keep        = in_valid && !desc_flush && (in_index >= keep_start) && (keep_offset < desc_count);
    wire       keep_final  = desc_last && (keep_offset == desc_count - 9'd1);

    assign desc_pop = in_valid && (in_index == 9'd511);

    // status marker kept free
    wire [15:0] differential = (in_data[15:0] == 16'h8000) ? 16'h8001 : in_data[15:0];

    // result register
    always @(posedge clk) begin
        if (rst) begin
            res_valid <= 1'b0;
            res_data  <= 32'd0;
            res_last  <= 1'b0;
        end else begin
            res_valid <= keep;
            res_last  <= keep && keep_final;
            if (keep)
                res_data <= {in_data[31:16], differential};
        end
    end

    // descriptor present for every frame
    always @(posedge clk) begin
        if (!rst) begin
            assert (!(in_valid && !desc_valid));
        end
    end

endmodule
