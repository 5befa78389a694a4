// ====================================================================
// demb_regfile_128x64.v
// Two-port 128x64 register file wrapper
// ====================================================================

module demb_regfile_128x64 (
    input  wire        clk,
    input  wire        write,
    input  wire [6:0]  write_address,
    input  wire [63:0] write_data,
    input  wire        read,
    input  wire [6:0]  read_address,
    output wire [63:0] read_data
);

    fakeregfile_128x64 u_macro (
        .wclk      (clk),
        .rclk      (clk),
        .wen_in    (write),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}}),
        .ren_in    (read),
        .raddr_in  (read_address),
        .rdata_out (read_data)
    );

endmodule
