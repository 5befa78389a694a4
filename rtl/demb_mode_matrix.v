// ====================================================================
// demb_mode_matrix.v
// Per-bin 2x2 complex matrix to mixed mode
// ====================================================================

module demb_mode_matrix (
    input  wire         clk,
    input  wire         rst,

    input  wire         frame_ready,
    input  wire         frame_bank,
    input  wire         frame_set,

    output reg          sep_read,
    output reg          sep_read_bank,
    output reg  [7:0]   sep_read_address,
    output reg          sep_read_second,
    output reg          sep_load,
    output reg  [1:0]   sep_load_mode,
    input  wire [67:0]  spectra,

    output wire [1:0]   coef_enable,
    output wire [7:0]   coef_address,
    output reg          coef_dc,
    input  wire [127:0] coef_word,

    output reg          mixed_valid,
    output reg          mixed_start,
    output reg  [63:0]  mixed_data
);

    localparam MODE_LOW   = 2'd0;
    localparam MODE_HIGH  = 2'd1;
    localparam MODE_DC    = 2'd2;

    localparam PASS_D     = 2'd0;
    localparam PASS_C     = 2'd1;
    localparam PASS_DC    = 2'd2;

    localparam LAST_SLOT  = 9'd510;

    // ----------------------------------------------------------------
    // Slot sequence
    // ----------------------------------------------------------------

    // Slots 4(k-1) to 4(k-1)+3 hold bins k and 256-k, slots 508 and
    // 509 bin 128, and slot 510 bins 0 and 256.
    reg       active;
    reg [8:0] slot;
    reg       read_set;
    reg       read_bank;

    always @(posedge clk) begin
        if (rst) begin
            active    <= 1'b0;
            slot      <= 9'd0;
            read_set  <= 1'b0;
            read_bank <= 1'b0;
        end else if (frame_ready) begin
            active    <= 1'b1;
            slot      <= 9'd0;
            read_set  <= frame_set;
            read_bank <= frame_bank;
        end else if (active) begin
            slot <= slot + 9'd1;
            if (slot == LAST_SLOT)
                active <= 1'b0;
        end
    end

    // slot delay line
    reg       valid1;
    reg       valid2;
    reg       valid3;
    reg       valid4;
    reg [8:0] slot1;
    reg [8:0] slot2;
    reg [8:0] slot3;
    reg [8:0] slot4;
    reg       set1;
    reg       set2;

    always @(posedge clk) begin
        if (rst) begin
            valid1 <= 1'b0;
            valid2 <= 1'b0;
            valid3 <= 1'b0;
            valid4 <= 1'b0;
        end else begin
            valid1 <= active;
            valid2 <= valid1;
            valid3 <= valid2;
            valid4 <= valid3;
        end
    end

    always @(posedge clk) begin
        slot1 <= slot;
        slot2 <= slot1;
        slot3 <= slot2;
        slot4 <= slot3;
        set1  <= read_set;
        set2  <= set1;
    end

    // slot decode per stage
    wire       pair0   = (slot[8:2] != 7'd127);
    wire [7:0] bin0    = {1'b0, slot[8:2]} + 8'd1;
    wire [7:0] mirror0 = ~{1'b0, slot[8:2]};

    wire       pair2   = (slot2[8:2] != 7'd127);
    wire [7:0] bin2    = {1'b0, slot2[8:2]} + 8'd1;
    wire [7:0] mirror2 = ~{1'b0, slot2[8:2]};

    wire       pair3   = (slot3[8:2] != 7'd127);
    wire       pair4   = (slot4[8:2] != 7'd127);

    // ----------------------------------------------------------------
    // Separator reads and loads
    // ----------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            sep_read <= 1'b0;
        end else begin
            sep_read <= active & (~pair0 | ~slot[1]);
        end
    end

    always @(posedge clk) begin
        sep_read_bank <= read_bank;
        if (pair0) begin
            sep_read_address <= slot[0] ? mirror0 : bin0;
            sep_read_second  <= slot[0];
        end else begin
            sep_read_address <= slot[1] ? 8'd0 : 8'd128;
            sep_read_second  <= slot[1] | slot[0];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            sep_load <= 1'b0;
        end else begin
            sep_load <= valid3 & ~slot3[0];
        end
    end

    always @(posedge clk) begin
        if (~pair3 & slot3[1])
            sep_load_mode <= MODE_DC;
        else if (pair3 & slot3[1])
            sep_load_mode <= MODE_HIGH;
        else
            sep_load_mode <= MODE_LOW;
    end

    // ----------------------------------------------------------------
    // Coefficient read
    // ----------------------------------------------------------------

    wire coef_read = valid2 & ~slot2[0];

    // The request registers hold the complement, because the kit's flops
    // have only an inverted output. The request then leaves without an
    // inverter, which keeps the read within five gates out and back.
    reg [1:0] coef_enable_n;
    reg [7:0] coef_address_n;

    always @(posedge clk) begin
        if (rst) begin
            coef_enable_n  <= 2'b11;
            coef_address_n <= 8'hff;
            coef_dc        <= 1'b0;
        end else begin
            coef_enable_n <= ~({2{coef_read}} & {set2, ~set2});
            coef_dc       <= coef_read & ~pair2 & slot2[1];
            if (coef_read) begin
                if (pair2)
                    coef_address_n <= ~(slot2[1] ? mirror2 : bin2);
                else
                    coef_address_n <= ~(slot2[1] ? 8'd0 : 8'd128);
            end
        end
    end

    assign coef_enable  = ~coef_enable_n;
    assign coef_address = ~coef_address_n;

    reg         capture_due;
    reg [127:0] coefficients;

    always @(posedge clk) begin
        if (rst)
            capture_due <= 1'b0;
        else
            capture_due <= |coef_enable;
    end

    always @(posedge clk) begin
        if (capture_due)
            coefficients <= coef_word;
    end

    // ----------------------------------------------------------------
    // Product passes
    // ----------------------------------------------------------------

    // D in the first pass of a bin, C in the second, and all four real
    // results of bins 0 and 256 in one pass
    reg       pass_valid1;
    reg       pass_start1;
    reg [1:0] pass1;

    always @(posedge clk) begin
        if (rst) begin
            pass_valid1 <= 1'b0;
            pass_start1 <= 1'b0;
        end else begin
            pass_valid1 <= valid4;
            pass_start1 <= valid4 & (slot4 == 9'd0);
        end
    end

    always @(posedge clk) begin
        if (~pair4 & slot4[1])
            pass1 <= PASS_DC;
        else if (slot4[0])
            pass1 <= PASS_C;
        else
            pass1 <= PASS_D;
    end

    // operand select
    wire        p_upper = (pass1 == PASS_C);
    wire        q_upper = (pass1 != PASS_D);
    wire        swap    = (pass1 == PASS_DC);
    wire [63:0] p_coefficients = p_upper ? coefficients[127:64] : coefficients[63:0];
    wire [63:0] q_coefficients = q_upper ? coefficients[127:64] : coefficients[63:0];

    wire [16:0] sample0 = spectra[16:0];
    wire [16:0] sample1 = spectra[33:17];
    wire [16:0] sample2 = spectra[50:34];
    wire [16:0] sample3 = spectra[67:51];

    wire [67:0] p_samples = {sample3, sample2, sample1, sample0};
    wire [67:0] q_samples = swap ? {sample3, sample2, sample1, sample0}
                                 : {sample2, sample3, sample0, sample1};

    // first multiply stage
    wire [24:0] upper [0:7];
    wire [23:0] lower [0:7];

    genvar i;

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_multiply
            demb_mm_product u_p (
                .clk         (clk),
                .coefficient (p_coefficients[16*i+15:16*i]),
                .sample      (p_samples[17*i+16:17*i]),
                .upper       (upper[i]),
                .lower       (lower[i])
            );

            demb_mm_product u_q (
                .clk         (clk),
                .coefficient (q_coefficients[16*i+15:16*i]),
                .sample      (q_samples[17*i+16:17*i]),
                .upper       (upper[i+4]),
                .lower       (lower[i+4])
            );
        end
    endgenerate

    reg       pass_valid2;
    reg       pass_start2;
    reg [1:0] pass2;

    always @(posedge clk) begin
        if (rst) begin
            pass_valid2 <= 1'b0;
            pass_start2 <= 1'b0;
        end else begin
            pass_valid2 <= pass_valid1;
            pass_start2 <= pass_start1;
        end
    end

    always @(posedge clk) begin
        pass2 <= pass1;
    end

    // second multiply stage and pair sums
    wire [33:0] product [0:7];

    generate
        for (i = 0; i < 8; i = i + 1) begin : g_product
            assign product[i] = {upper[i][24], upper[i], 8'd0} + {{10{lower[i][23]}}, lower[i]};
        end
    endgenerate

    reg [33:0] sum_p_even;
    reg [33:0] sum_p_odd;
    reg [33:0] sum_q_even;
    reg [33:0] sum_q_odd;

    always @(posedge clk) begin
        sum_p_even <= product[0] + product[2];
        sum_p_odd  <= product[1] + product[3];
        sum_q_even <= product[4] + product[6];
        sum_q_odd  <= product[5] + product[7];
    end

    reg       pass_valid3;
    reg       pass_start3;
    reg [1:0] pass3;

    always @(posedge clk) begin
        if (rst) begin
            pass_valid3 <= 1'b0;
            pass_start3 <= 1'b0;
        end else begin
            pass_valid3 <= pass_valid2;
            pass_start3 <= pass_start2;
        end
    end

    always @(posedge clk) begin
        pass3 <= pass2;
    end

    // rounding
    wire        single = (pass3 == PASS_DC);
    wire [34:0] p_even = {sum_p_even[33], sum_p_even};
    wire [34:0] p_odd  = {sum_p_odd[33], sum_p_odd};
    wire [34:0] q_even = {sum_q_even[33], sum_q_even};
    wire [34:0] q_odd  = {sum_q_odd[33], sum_q_odd};

    wire [34:0] real_total  = p_even - (single ? 35'd0 : p_odd) + 35'd8192;
    wire [34:0] imag_total  = q_even + (single ? 35'd0 : q_odd) + 35'd8192;
    wire [34:0] p_odd_total = p_odd + 35'd8192;
    wire [34:0] q_odd_total = q_odd + 35'd8192;

    reg [20:0] rounded0;
    reg [20:0] rounded1;
    reg [20:0] rounded2;
    reg [20:0] rounded3;

    // The samples are twice the leg spectra, so the totals are divided
    // by 16384. Ties round to even: a tie leaves the low 14 bits of the
    // rounded-up total at 0, and the low bit of the result is cleared.
    wire real_tie  = ~|real_total[13:0];
    wire imag_tie  = ~|imag_total[13:0];
    wire p_odd_tie = ~|p_odd_total[13:0];
    wire q_odd_tie = ~|q_odd_total[13:0];

    always @(posedge clk) begin
        rounded0 <= {real_total[34:15], real_total[14] & ~real_tie};
        rounded1 <= {imag_total[34:15], imag_total[14] & ~imag_tie};
        rounded2 <= {p_odd_total[34:15], p_odd_total[14] & ~p_odd_tie};
        rounded3 <= {q_odd_total[34:15], q_odd_total[14] & ~q_odd_tie};
    end

    reg pass_valid4;
    reg pass_start4;

    always @(posedge clk) begin
        if (rst) begin
            pass_valid4 <= 1'b0;
            pass_start4 <= 1'b0;
        end else begin
            pass_valid4 <= pass_valid3;
            pass_start4 <= pass_start3;
        end
    end

    // saturation
    wire [15:0] limited0;
    wire [15:0] limited1;
    wire [15:0] limited2;
    wire [15:0] limited3;

    demb_mm_saturate u_sat0 (.value (rounded0), .limited (limited0));
    demb_mm_saturate u_sat1 (.value (rounded1), .limited (limited1));
    demb_mm_saturate u_sat2 (.value (rounded2), .limited (limited2));
    demb_mm_saturate u_sat3 (.value (rounded3), .limited (limited3));

    always @(posedge clk) begin
        if (rst) begin
            mixed_valid <= 1'b0;
            mixed_start <= 1'b0;
        end else begin
            mixed_valid <= pass_valid4;
            mixed_start <= pass_start4;
        end
    end

    always @(posedge clk) begin
        mixed_data <= {limited3, limited2, limited1, limited0};
    end

    // a frame arrives at most every 512 cycles and takes 511 slots
    always @(posedge clk) if (!rst) assert (!(frame_ready && active));

endmodule
