// ====================================================================
// demb_fft_butterfly.v
// Delay-feedback radix-2 butterfly of the FFT
// ====================================================================

module demb_fft_butterfly #(
    parameter DEPTH   = 1,
    parameter INVERSE = 0,
    parameter ROTATE  = 0,
    parameter START   = 0,
    parameter DITHER  = 0
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        in_valid,
    input  wire [31:0] in_data,
    input  wire [31:0] delay_out,
    output wire [31:0] delay_in,
    output reg         out_valid,
    output reg  [31:0] out_data
);

    localparam PHASE_BIT   = log2(DEPTH);
    localparam QUARTER_BIT = INVERSE ? PHASE_BIT - 1 : PHASE_BIT;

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

    // Forward stages halve with ties to even, so that the rounding adds
    // no bias. Ties rounded up differ from that only in the low bit,
    // which is cleared after a tie (an odd sum). In a dithered stage a
    // tie rounds up where bit 1 of the sum differs from the dither bit,
    // so it goes to even or to odd by frame position, because ties to
    // even alone follow the data of a tone and gather at one frame
    // position. Only a difference of 32767 and -32768 can reach 32768,
    // which is limited to 32767.
    function [15:0] combine;
        input [15:0] a;
        input [15:0] b;
        input        subtract;
        input        dither;
        reg          sum_bit1;
        reg   [17:0] total;
        begin
            if (INVERSE == 0 && DITHER != 0) begin
                if (subtract)
                    sum_bit1 = a[1] ^ b[1] ^ (~a[0] & b[0]);
                else
                    sum_bit1 = a[1] ^ b[1] ^ (a[0] & b[0]);
                if (subtract)
                    total = {{2{a[15]}}, a} - {{2{b[15]}}, b} + {17'd0, sum_bit1 ^ dither};
                else
                    total = {{2{a[15]}}, a} + {{2{b[15]}}, b} + {17'd0, sum_bit1 ^ dither};
                if (total[17:16] == 2'b01)
                    combine = 16'h7fff;
                else
                    combine = total[16:1];
            end else if (INVERSE == 0) begin
                if (subtract)
                    total = {{2{a[15]}}, a} - {{2{b[15]}}, b} + 18'd1;
                else
                    total = {{2{a[15]}}, a} + {{2{b[15]}}, b} + 18'd1;
                if (total[17:16] == 2'b01)
                    combine = 16'h7fff;
                else
                    combine = {total[16:2], total[1] & total[0]};
            end else begin
                if (subtract)
                    total = {{2{a[15]}}, a} - {{2{b[15]}}, b};
                else
                    total = {{2{a[15]}}, a} + {{2{b[15]}}, b};
                if (total[16] != total[15])
                    combine = total[16] ? 16'h8000 : 16'h7fff;
                else
                    combine = total[15:0];
            end
        end
    endfunction

    function [15:0] negate;
        input [15:0] value;
        begin
            if (value == 16'h8000)
                negate = 16'h7fff;
            else
                negate = -value;
        end
    endfunction

    // frame position of in_data
    reg [8:0] position;

    always @(posedge clk) begin
        if (rst)
            position <= START[8:0];
        else if (in_valid)
            position <= position + 9'd1;
    end

    // dither sequence, x^9 + x^5 + 1, restarted at frame position 0
    localparam [8:0] SEED = 9'h015;

    function [8:0] dither_step;
        input [8:0] state;
        begin
            dither_step = {state[7:0], state[8] ^ state[4]};
        end
    endfunction

    function [8:0] dither_at;
        input integer steps;
        integer k;
        begin
            dither_at = SEED;
            for (k = 0; k < steps; k = k + 1)
                dither_at = dither_step(dither_at);
        end
    endfunction

    wire [3:0] dither;

    generate
        if (INVERSE == 0 && DITHER != 0) begin : g_dither
            reg [8:0] sequence_state;

            always @(posedge clk) begin
                if (rst)
                    sequence_state <= dither_at(START);
                else if (in_valid)
                    sequence_state <= (position == 9'd511) ? SEED : dither_step(sequence_state);
            end

            assign dither = sequence_state[3:0];
        end else begin : g_no_dither
            assign dither = 4'd0;
        end
    endgenerate

    wire       rotating = (ROTATE != 0) && (((position >> QUARTER_BIT) & 9'd3) == 9'd3);
    wire       pairing = position[PHASE_BIT];

    // multiply by -j forward or +j inverse
    reg [31:0] sample;

    always @(*) begin
        if (!rotating)
            sample = in_data;
        else if (INVERSE)
            sample = {in_data[15:0], negate(in_data[31:16])};
        else
            sample = {negate(in_data[15:0]), in_data[31:16]};
    end

    wire [31:0] sum = {combine(delay_out[31:16], sample[31:16], 1'b0, dither[1]),
                       combine(delay_out[15:0], sample[15:0], 1'b0, dither[0])};
    wire [31:0] difference = {combine(delay_out[31:16], sample[31:16], 1'b1, dither[3]),
                              combine(delay_out[15:0], sample[15:0], 1'b1, dither[2])};

    assign delay_in = pairing ? difference : sample;

    always @(posedge clk) begin
        if (rst)
            out_valid <= 1'b0;
        else
            out_valid <= in_valid;
    end

    always @(posedge clk) begin
        if (in_valid)
            out_data <= pairing ? sum : delay_out;
    end

endmodule
