// ====================================================================
// demb_out_fifo.v
// Output FIFO from clk_eng to clk_wfm
// ====================================================================

module demb_out_fifo (
    input  wire        clk_eng,
    input  wire        clk_wfm,
    input  wire        rst_eng_n,
    input  wire        rst_wfm_n,
    input  wire        wr_valid,
    input  wire [31:0] wr_data,
    output wire        wr_ready,
    output wire        wr_room,
    output wire        out_valid,
    output wire [31:0] out_data,
    input  wire        out_ready
);

    genvar i;

    // reset handshake
    //
    // Both synchronizers assert together from one input, and the shortest
    // legal reset leaves at least three edges of either clock after the
    // pointers clear, so each side sees the other pointer at zero before its
    // release. The write side then waits for read_running, which keeps every
    // beat out until both pointers have restarted, whichever side is released
    // first.
    wire reset_both_n = rst_eng_n & rst_wfm_n;
    wire write_reset;
    wire read_reset;

    demb_reset_sync u_write_reset (
        .clk        (clk_eng),
        .reset_n_in (reset_both_n),
        .reset_out  (write_reset)
    );

    demb_reset_sync u_read_reset (
        .clk        (clk_wfm),
        .reset_n_in (reset_both_n),
        .reset_out  (read_reset)
    );

    // pointer crossings
    reg  [7:0] write_gray;
    reg  [7:0] read_gray;
    reg        read_running;
    wire [7:0] write_gray_seen;
    wire [7:0] read_gray_seen;
    wire       read_running_seen;

    generate
        for (i = 0; i < 8; i = i + 1) begin : g_pointer_sync
            demb_sync u_write_gray_sync (
                .clk (clk_wfm),
                .d   (write_gray[i]),
                .q   (write_gray_seen[i])
            );

            demb_sync u_read_gray_sync (
                .clk (clk_eng),
                .d   (read_gray[i]),
                .q   (read_gray_seen[i])
            );
        end
    endgenerate

    demb_sync u_read_running_sync (
        .clk (clk_eng),
        .d   (read_running),
        .q   (read_running_seen)
    );

    // ----------------------------------------------------------------
    // Write side
    // ----------------------------------------------------------------

    reg  [7:0]  write_pointer;
    reg  [7:0]  read_pointer_seen;
    reg         ready_register;
    reg         room_register;
    reg  [31:0] storage [0:127];
    reg         staged_valid;
    reg  [6:0]  staged_address;
    reg  [31:0] staged_data;

    wire       push = wr_valid & ready_register;
    wire [7:0] write_pointer_next = write_pointer + {7'd0, push};
    wire [7:0] level_next = write_pointer_next - read_pointer_seen;

    // read pointer back to binary
    reg [7:0] read_pointer_decoded;
    integer   bit_index;

    always @(*) begin
        read_pointer_decoded[7] = read_gray_seen[7];
        for (bit_index = 6; bit_index >= 0; bit_index = bit_index - 1) begin
            read_pointer_decoded[bit_index] = read_pointer_decoded[bit_index + 1] ^ read_gray_seen[bit_index];
        end
    end

    // pointers and flags
    //
    // Both flags take the read pointer of the previous cycle. It can only
    // overstate the fill, and it keeps the Gray decode out of the flag path.
    always @(posedge clk_eng) begin
        if (write_reset) begin
            write_pointer     <= 8'd0;
            write_gray        <= 8'd0;
            read_pointer_seen <= 8'd0;
            ready_register    <= 1'b0;
            room_register     <= 1'b0;
        end else begin
            write_pointer     <= write_pointer_next;
            write_gray        <= write_pointer ^ {1'b0, write_pointer[7:1]};
            read_pointer_seen <= read_pointer_decoded;
            ready_register    <= read_running_seen & ~level_next[7];
            room_register     <= read_running_seen & (level_next <= 8'd124);
        end
    end

    // staging register and storage
    //
    // A taken beat is staged for one cycle, so the write data fans out to
    // the 128 entries from a register. The Gray pointer follows the stored
    // entries, one cycle behind the binary pointer that the flags count.
    always @(posedge clk_eng) begin
        if (write_reset) begin
            staged_valid <= 1'b0;
        end else begin
            staged_valid <= push;
        end
    end

    always @(posedge clk_eng) begin
        if (push) begin
            staged_address <= write_pointer[6:0];
            staged_data    <= wr_data;
        end
    end

    always @(posedge clk_eng) begin
        if (staged_valid) begin
            storage[staged_address] <= staged_data;
        end
    end

    assign wr_ready = ready_register;
    assign wr_room  = room_register;

    // ----------------------------------------------------------------
    // Read side
    // ----------------------------------------------------------------

    reg  [7:0]  read_pointer;
    reg         valid_register;
    reg  [31:0] data_register;

    wire       fifo_has_data = (write_gray_seen != read_gray);
    wire       output_free = ~valid_register | out_ready;
    wire       pop = fifo_has_data & output_free;
    wire [7:0] read_pointer_next = read_pointer + {7'd0, pop};

    // pointers and output valid
    always @(posedge clk_wfm) begin
        if (read_reset) begin
            read_pointer   <= 8'd0;
            read_gray      <= 8'd0;
            read_running   <= 1'b0;
            valid_register <= 1'b0;
        end else begin
            read_pointer <= read_pointer_next;
            read_gray    <= read_pointer_next ^ {1'b0, read_pointer_next[7:1]};
            read_running <= 1'b1;

            if (output_free) begin
                valid_register <= fifo_has_data;
            end
        end
    end

    // Storage is read across the clock boundary. An entry is stable from the
    // write edge on, and fifo_has_data reports it only after the write
    // pointer has passed two clk_wfm stages.
    always @(posedge clk_wfm) begin
        if (read_reset) begin
            data_register <= 32'd0;
        end else if (pop) begin
            data_register <= storage[read_pointer[6:0]];
        end
    end

    // out_valid falls with the reset pin, ahead of the register's clear
    assign out_valid = valid_register & ~read_reset;
    assign out_data  = data_register;

endmodule
