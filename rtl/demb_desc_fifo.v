// ====================================================================
// demb_desc_fifo.v
// Four-entry FIFO for frame descriptors
// ====================================================================

module demb_desc_fifo (
    input  wire        clk,
    input  wire        rst,
    input  wire        push,
    input  wire [12:0] push_data,
    output wire        valid,
    output wire [12:0] data,
    input  wire        pop
);

    reg [12:0] entry [0:3];
    reg [1:0]  read_pointer;
    reg [1:0]  write_pointer;
    reg [2:0]  fill;

    assign valid = (fill != 3'd0);
    assign data  = entry[read_pointer];

    // storage
    always @(posedge clk) begin
        if (push)
            entry[write_pointer] <= push_data;
    end

    // pointers
    always @(posedge clk) begin
        if (rst) begin
            read_pointer  <= 2'd0;
            write_pointer <= 2'd0;
            fill          <= 3'd0;
        end else begin
            if (push)
                write_pointer <= write_pointer + 2'd1;
            if (pop)
                read_pointer <= read_pointer + 2'd1;
            fill <= fill + {2'd0, push} - {2'd0, pop};
        end
    end

    // overflow and underflow
    always @(posedge clk) begin
        if (!rst) begin
            assert (!(push && !pop && fill == 3'd4));
            assert (!(pop && fill == 3'd0));
        end
    end

endmodule
