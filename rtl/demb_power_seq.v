// ====================================================================
// demb_power_seq.v
// DSP power sequencer and clamp control
// ====================================================================

module demb_power_seq (
    input  wire clk,
    input  wire rst,
    input  wire pwr_req,
    output wire pwr_ack,
    input  wire dsp_pgood,
    input  wire test_mode,
    input  wire dsp_idle,
    input  wire fifo_room,
    output wire clamp_enable,
    output wire dsp_clock_enable,
    output wire dsp_reset,
    output wire dsp_on,
    output wire dsp_lost
);

    localparam [2:0] STATE_OFF   = 3'd0;
    localparam [2:0] STATE_WAIT  = 3'd1;
    localparam [2:0] STATE_RESET = 3'd2;
    localparam [2:0] STATE_ON    = 3'd3;
    localparam [2:0] STATE_DRAIN = 3'd4;

    localparam [3:0] RESET_LAST_CYCLE = 4'd15;

    // power good
    //
    // The state and output registers take the synchronizer output directly,
    // because one more register stage would close the clamps a cycle later
    // than the three allowed after the rail is lost.
    wire power_good;

    demb_sync u_pgood_sync (
        .clk (clk),
        .d   (dsp_pgood),
        .q   (power_good)
    );

    // next state
    reg [2:0] state;
    reg [2:0] state_next;
    reg [3:0] reset_count;

    always @(*) begin
        state_next = state;

        case (state)
            STATE_OFF: begin
                if (pwr_req) begin
                    state_next = STATE_WAIT;
                end
            end

            STATE_WAIT: begin
                if (!pwr_req) begin
                    state_next = STATE_OFF;
                end else if (power_good) begin
                    state_next = STATE_RESET;
                end
            end

            STATE_RESET: begin
                if (!pwr_req || !power_good) begin
                    state_next = STATE_OFF;
                end else if (reset_count == RESET_LAST_CYCLE) begin
                    state_next = STATE_ON;
                end
            end

            STATE_ON: begin
                if (!power_good) begin
                    state_next = STATE_OFF;
                end else if (!pwr_req) begin
                    state_next = STATE_DRAIN;
                end
            end

            // A request that returns in the cycle the last record finishes
            // keeps the DSP on, to avoid a needless power cycle.
            STATE_DRAIN: begin
                if (!power_good) begin
                    state_next = STATE_OFF;
                end else if (pwr_req) begin
                    state_next = STATE_ON;
                end else if (dsp_idle) begin
                    state_next = STATE_OFF;
                end
            end

            default: begin
                state_next = STATE_OFF;
            end
        endcase
    end

    wire serving      = (state == STATE_ON) | (state == STATE_DRAIN);
    wire serving_next = (state_next == STATE_ON) | (state_next == STATE_DRAIN);

    // state and outputs
    reg clamp_register;
    reg reset_register;
    reg ack_register;
    reg lost_register;
    reg clock_override;

    always @(posedge clk) begin
        if (rst) begin
            state          <= STATE_OFF;
            reset_count    <= 4'd0;
            clamp_register <= 1'b0;
            reset_register <= 1'b1;
            ack_register   <= 1'b0;
            lost_register  <= 1'b0;
            clock_override <= 1'b1;
        end else begin
            state          <= state_next;
            reset_count    <= (state == STATE_RESET) ? reset_count + 4'd1 : 4'd0;
            clamp_register <= serving_next | test_mode;
            reset_register <= ~serving_next & ~test_mode;
            ack_register   <= serving_next;
            lost_register  <= serving & ~power_good;
            clock_override <= test_mode;
        end
    end

    // DSP clock
    //
    // clock_override holds the clock on through the engine reset, so every
    // DSP flop sees dsp_reset. It is a register to keep the asynchronous
    // reset assertion away from the clock gate enable.
    assign dsp_clock_enable = (serving & fifo_room) | (state == STATE_RESET) | clock_override;

    // The register is a scan flop and carries the pattern in shift, so
    // test mode opens the clamps after it, not only through it.
    assign clamp_enable = clamp_register | test_mode;
    assign dsp_reset    = reset_register;
    assign pwr_ack      = ack_register;
    assign dsp_lost     = lost_register;
    assign dsp_on       = (state == STATE_ON);

endmodule
