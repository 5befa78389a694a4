// ====================================================================
// demb.v
// De-embedding engine top level
// ====================================================================

module demb #(
    parameter FFT_POINTS = 512
) (
    // engine clock and input stream
    input  wire        clk_eng,
    input  wire        rst_eng_n,
    input  wire        in_valid,
    input  wire [31:0] in_data,
    output wire        in_ready,

    // waveform clock and output stream
    input  wire        clk_wfm,
    input  wire        rst_wfm_n,
    output wire        out_valid,
    output wire [31:0] out_data,
    input  wire        out_ready,

    // power handshake
    input  wire        pwr_req,
    output wire        pwr_ack,
    input  wire        dsp_pgood,

    // test
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [11:0] scan_in,
    output wire [11:0] scan_out
);

    // scan chains are stitched in the layout
    assign scan_out = 12'd0;

    // engine reset
    wire rst_eng;

    demb_reset_sync u_rst_eng_sync (
        .clk        (clk_eng),
        .reset_n_in (rst_eng_n),
        .reset_out  (rst_eng)
    );

    // Ports go quiet as soon as the reset pin falls. Their registers clear
    // only at the next edge, and no transfer may be taken in reset.
    wire dec_in_ready;
    wire seq_pwr_ack;

    assign in_ready = dec_in_ready & ~rst_eng;
    assign pwr_ack  = seq_pwr_ack & ~rst_eng;

    // power sequencer
    wire clamp_enable;
    wire dsp_clock_enable;
    wire dsp_reset;
    wire dsp_on;
    wire dsp_lost;
    wire dsp_idle;
    wire fifo_room;

    demb_power_seq u_seq (
        .clk              (clk_eng),
        .rst              (rst_eng),
        .pwr_req          (pwr_req),
        .pwr_ack          (seq_pwr_ack),
        .dsp_pgood        (dsp_pgood),
        .test_mode        (test_mode),
        .dsp_idle         (dsp_idle),
        .fifo_room        (fifo_room),
        .clamp_enable     (clamp_enable),
        .dsp_clock_enable (dsp_clock_enable),
        .dsp_reset        (dsp_reset),
        .dsp_on           (dsp_on),
        .dsp_lost         (dsp_lost)
    );

    // DSP root clock gate
    wire clk_dsp;

    demb_clock_gate u_dsp_gate (
        .clk         (clk_eng),
        .enable      (dsp_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (clk_dsp)
    );

    // DSP section and its clamps
    wire         seg_valid;
    wire [23:0]  seg_pair;
    wire         seg_first;
    wire         seg_last;
    wire         seg_set;
    wire         dsp_seg_ready;
    wire [1:0]   dsp_coef_enable;
    wire [7:0]   dsp_coef_address;
    wire         dsp_coef_dc;
    wire [127:0] coef_word;
    wire         dsp_res_valid;
    wire [31:0]  dsp_res_data;
    wire         dsp_res_last;

    demb_dsp #(
        .FFT_POINTS (FFT_POINTS)
    ) u_dsp (
        .clk          (clk_dsp),
        .rst          (dsp_reset),
        .seg_valid    (seg_valid),
        .seg_pair     (seg_pair),
        .seg_first    (seg_first),
        .seg_last     (seg_last),
        .seg_set      (seg_set),
        .seg_ready    (dsp_seg_ready),
        .coef_enable  (dsp_coef_enable),
        .coef_address (dsp_coef_address),
        .coef_dc      (dsp_coef_dc),
        .coef_word    (coef_word),
        .res_valid    (dsp_res_valid),
        .res_data     (dsp_res_data),
        .res_last     (dsp_res_last)
    );

    wire         seg_ready_clamped;
    wire [1:0]   coef_enable;
    wire [7:0]   coef_address;
    wire         coef_dc;
    wire         res_valid;
    wire [31:0]  res_data;
    wire         res_last;

    demb_clamp #(
        .WIDTH (46)
    ) u_clamp (
        .enable   (clamp_enable),
        .from_dsp ({dsp_seg_ready, dsp_coef_enable, dsp_coef_address,
                    dsp_coef_dc, dsp_res_valid, dsp_res_data, dsp_res_last}),
        .to_ao    ({seg_ready_clamped, coef_enable, coef_address,
                    coef_dc, res_valid, res_data, res_last})
    );

    // a pair moves only at an edge that also clocks the DSP
    wire seg_ready = seg_ready_clamped & dsp_clock_enable;

    // packet decoder
    wire         byp_valid;
    wire [23:0]  byp_pair;
    wire         byp_last;
    wire         byp_ready;
    wire         cfg_write;
    wire         cfg_set;
    wire [8:0]   cfg_bin;
    wire [127:0] cfg_word;
    wire         rec_start;
    wire [6:0]   rec_number;
    wire         rec_set;
    wire         rec_dsp;
    wire         rec_empty;
    wire         flag_malformed;
    wire         flag_cfg_rejected;
    wire         flag_cfg_error;
    wire         trk_full;
    wire         trk_dsp_busy;
    wire         trk_byp_busy;
    wire [1:0]   trk_set_busy;

    demb_packet_decoder u_dec (
        .clk               (clk_eng),
        .rst               (rst_eng),
        .in_valid          (in_valid),
        .in_data           (in_data),
        .in_ready          (dec_in_ready),
        .dsp_on            (dsp_on),
        .dsp_lost          (dsp_lost),
        .seg_valid         (seg_valid),
        .seg_pair          (seg_pair),
        .seg_first         (seg_first),
        .seg_last          (seg_last),
        .seg_set           (seg_set),
        .seg_ready         (seg_ready),
        .byp_valid         (byp_valid),
        .byp_pair          (byp_pair),
        .byp_last          (byp_last),
        .byp_ready         (byp_ready),
        .cfg_write         (cfg_write),
        .cfg_set           (cfg_set),
        .cfg_bin           (cfg_bin),
        .cfg_word          (cfg_word),
        .rec_start         (rec_start),
        .rec_number        (rec_number),
        .rec_set           (rec_set),
        .rec_dsp           (rec_dsp),
        .rec_empty         (rec_empty),
        .flag_malformed    (flag_malformed),
        .flag_cfg_rejected (flag_cfg_rejected),
        .flag_cfg_error    (flag_cfg_error),
        .trk_full          (trk_full),
        .trk_dsp_busy      (trk_dsp_busy),
        .trk_byp_busy      (trk_byp_busy),
        .trk_set_busy      (trk_set_busy)
    );

    // coefficient store
    demb_coef_store u_coef (
        .clk              (clk_eng),
        .rst              (rst_eng),
        .cfg_write        (cfg_write),
        .cfg_set          (cfg_set),
        .cfg_bin          (cfg_bin),
        .cfg_word         (cfg_word),
        .rd_enable        (coef_enable),
        .rd_address       (coef_address),
        .rd_dc            (coef_dc),
        .dsp_clock_enable (dsp_clock_enable),
        .scan_en          (scan_en),
        .rd_word          (coef_word)
    );

    // bypass
    wire        byp_res_valid;
    wire [31:0] byp_res_data;
    wire        byp_res_last;
    wire        byp_res_ready;

    demb_bypass u_byp (
        .clk       (clk_eng),
        .rst       (rst_eng),
        .in_valid  (byp_valid),
        .in_pair   (byp_pair),
        .in_last   (byp_last),
        .in_ready  (byp_ready),
        .out_valid (byp_res_valid),
        .out_data  (byp_res_data),
        .out_last  (byp_res_last),
        .out_ready (byp_res_ready)
    );

    // record tracker
    wire        fifo_write;
    wire [31:0] fifo_data;
    wire        fifo_ready;

    demb_record_tracker u_track (
        .clk               (clk_eng),
        .rst               (rst_eng),
        .rec_start         (rec_start),
        .rec_number        (rec_number),
        .rec_set           (rec_set),
        .rec_dsp           (rec_dsp),
        .rec_empty         (rec_empty),
        .flag_malformed    (flag_malformed),
        .flag_cfg_rejected (flag_cfg_rejected),
        .flag_cfg_error    (flag_cfg_error),
        .trk_full          (trk_full),
        .trk_dsp_busy      (trk_dsp_busy),
        .trk_byp_busy      (trk_byp_busy),
        .trk_set_busy      (trk_set_busy),
        .byp_res_valid     (byp_res_valid),
        .byp_res_data      (byp_res_data),
        .byp_res_last      (byp_res_last),
        .byp_res_ready     (byp_res_ready),
        .dsp_res_valid     (res_valid),
        .dsp_res_data      (res_data),
        .dsp_res_last      (res_last),
        .dsp_clock_enable  (dsp_clock_enable),
        .dsp_lost          (dsp_lost),
        .dsp_idle          (dsp_idle),
        .fifo_write        (fifo_write),
        .fifo_data         (fifo_data),
        .fifo_ready        (fifo_ready)
    );

    // output FIFO
    demb_out_fifo u_fifo (
        .clk_eng   (clk_eng),
        .clk_wfm   (clk_wfm),
        .rst_eng_n (rst_eng_n),
        .rst_wfm_n (rst_wfm_n),
        .wr_valid  (fifo_write),
        .wr_data   (fifo_data),
        .wr_ready  (fifo_ready),
        .wr_room   (fifo_room),
        .out_valid (out_valid),
        .out_data  (out_data),
        .out_ready (out_ready)
    );

endmodule
