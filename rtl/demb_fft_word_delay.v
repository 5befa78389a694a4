// ====================================================================
// demb_fft_word_delay.v
// Register-file delay line control, two samples a word
// ====================================================================

module demb_fft_word_delay #(
    parameter ADDRESS_BITS = 7
) (
    input  wire                    clk,
    input  wire                    rst,
    input  wire                    advance,
    input  wire [31:0]             delay_in,
    output wire [31:0]             delay_out,
    output wire                    memory_write,
    output reg  [ADDRESS_BITS-1:0] memory_write_address,
    output wire [63:0]             memory_write_data,
    output wire                    memory_read,
    output reg  [ADDRESS_BITS-1:0] memory_read_address,
    input  wire [63:0]             memory_read_data
);

    reg        odd;
    reg [31:0] hold_even;
    reg [31:0] hold_odd;

    // Reads come on odd samples and fetch the word used by the next two,
    // writes on even samples store the previous two. The read data holds
    // through input gaps, and the two never meet on one address.
    always @(posedge clk) begin
        if (rst) begin
            odd <= 1'b0;
            memory_write_address <= {ADDRESS_BITS{1'b1}};
            memory_read_address <= {{(ADDRESS_BITS-1){1'b0}}, 1'b1};
        end else if (advance) begin
            odd <= ~odd;
            if (odd)
                memory_read_address <= memory_read_address + 1'b1;
            else
                memory_write_address <= memory_write_address + 1'b1;
        end
    end

    always @(posedge clk) begin
        if (advance && odd)
            hold_odd <= delay_in;
        if (advance && !odd)
            hold_even <= delay_in;
    end

    assign memory_write = advance & ~odd;
    assign memory_write_data = {hold_odd, hold_even};
    assign memory_read = advance & odd;
    assign delay_out = odd ? memory_read_data[63:32] : memory_read_data[31:0];

endmodule
