// ====================================================================
// demb_fft_delay_bank.v
// Interleaved shift-register delay line of the FFT
// ====================================================================

module demb_fft_delay_bank #(
    parameter DEPTH  = 64,
    parameter CHAINS = 8
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        advance,
    input  wire [31:0] delay_in,
    output wire [31:0] delay_out
);

    // Sample t enters chain t mod CHAINS, so each sample shifts only one
    // chain of DEPTH / CHAINS words and the output needs a CHAINS to 1
    // select rather than a DEPTH to 1 one.
    localparam LENGTH      = DEPTH / CHAINS;
    localparam SELECT_BITS = log2(CHAINS);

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

    reg [SELECT_BITS-1:0] select;

    always @(posedge clk) begin
        if (rst)
            select <= {SELECT_BITS{1'b0}};
        else if (advance)
            select <= select + 1'b1;
    end

    wire [31:0] ends [0:CHAINS-1];

    genvar c;

    generate
        for (c = 0; c < CHAINS; c = c + 1) begin : chain

            reg [31:0] line [0:LENGTH-1];
            integer    k;

            // Odd words hold the complement, so the kit's flops, whose
            // only output is inverted, chain without an inverter per link.
            always @(posedge clk) begin
                if (advance && select == c) begin
                    line[0] <= delay_in;
                    for (k = 1; k < LENGTH; k = k + 1)
                        line[k] <= ~line[k-1];
                end
            end

            assign ends[c] = (LENGTH % 2 == 0) ? ~line[LENGTH-1] : line[LENGTH-1];

        end
    endgenerate

    assign delay_out = ends[select];

endmodule
