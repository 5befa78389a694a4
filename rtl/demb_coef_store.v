// ====================================================================
// demb_coef_store.v
// Coefficient sets with Nyquist registers
// ====================================================================

module demb_coef_store (
    input  wire         clk,
    input  wire         rst,

    input  wire         cfg_write,
    input  wire         cfg_set,
    input  wire [8:0]   cfg_bin,
    input  wire [127:0] cfg_word,

    input  wire [1:0]   rd_enable,
    input  wire [7:0]   rd_address,
    input  wire         rd_dc,

    input  wire         dsp_clock_enable,
    input  wire         scan_en,
    output wire [127:0] rd_word
);

    // write and read decode
    wire write_nyquist = cfg_write & cfg_bin[8];
    wire write0        = cfg_write & ~cfg_bin[8] & ~cfg_set;
    wire write1        = cfg_write & ~cfg_bin[8] & cfg_set;
    wire read0         = rd_enable[0];
    wire read1         = rd_enable[1];

    // set 0
    wire         clk_set0;
    wire [127:0] read_data0;

    demb_clock_gate u_gate0 (
        .clk         (clk),
        .enable      (dsp_clock_enable | write0),
        .test_enable (scan_en),
        .gated_clk   (clk_set0)
    );

    demb_sram_256x128 u_set0 (
        .clk        (clk_set0),
        .enable     (read0 | write0),
        .write      (write0),
        .address    (write0 ? cfg_bin[7:0] : rd_address),
        .write_data (cfg_word),
        .read_data  (read_data0)
    );

    // set 1
    wire         clk_set1;
    wire [127:0] read_data1;

    demb_clock_gate u_gate1 (
        .clk         (clk),
        .enable      (dsp_clock_enable | write1),
        .test_enable (scan_en),
        .gated_clk   (clk_set1)
    );

    demb_sram_256x128 u_set1 (
        .clk        (clk_set1),
        .enable     (read1 | write1),
        .write      (write1),
        .address    (write1 ? cfg_bin[7:0] : rd_address),
        .write_data (cfg_word),
        .read_data  (read_data1)
    );

    // Nyquist real parts, m00 m01 m10 m11 from low to high
    reg [63:0] nyquist0;
    reg [63:0] nyquist1;

    always @(posedge clk) begin
        if (rst) begin
            nyquist0 <= 64'd0;
            nyquist1 <= 64'd0;
        end else if (write_nyquist) begin
            if (cfg_set)
                nyquist1 <= {cfg_word[111:96], cfg_word[79:64], cfg_word[47:32], cfg_word[15:0]};
            else
                nyquist0 <= {cfg_word[111:96], cfg_word[79:64], cfg_word[47:32], cfg_word[15:0]};
        end
    end

    // read-data selects
    reg real_select0;
    reg real_select1;
    reg imag_select0;
    reg imag_select1;
    reg nyquist_select;
    reg nyquist_set;

    always @(posedge clk) begin
        if (rst) begin
            real_select0   <= 1'b0;
            real_select1   <= 1'b0;
            imag_select0   <= 1'b0;
            imag_select1   <= 1'b0;
            nyquist_select <= 1'b0;
            nyquist_set    <= 1'b0;
        end else if (dsp_clock_enable) begin
            real_select0   <= read0;
            real_select1   <= read1;
            imag_select0   <= read0 & ~rd_dc;
            imag_select1   <= read1 & ~rd_dc;
            nyquist_select <= (read0 | read1) & rd_dc;
            nyquist_set    <= read1;
        end
    end

    wire [63:0] nyquist = nyquist_set ? nyquist1 : nyquist0;

    // read-data select, one AND-OR per bit
    genvar i;

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_component
            assign rd_word[32*i+15:32*i] =
                ({16{real_select0}} & read_data0[32*i+15:32*i]) |
                ({16{real_select1}} & read_data1[32*i+15:32*i]);

            assign rd_word[32*i+31:32*i+16] =
                ({16{imag_select0}} & read_data0[32*i+31:32*i+16]) |
                ({16{imag_select1}} & read_data1[32*i+31:32*i+16]) |
                ({16{nyquist_select}} & nyquist[16*i+15:16*i]);
        end
    endgenerate

    // a write takes the address only because a read of the same set cannot meet it
    always @(posedge clk) if (!rst) assert (!(write0 && read0));
    always @(posedge clk) if (!rst) assert (!(write1 && read1));

endmodule
