// ====================================================================
// demb_dsp.v
// DSP section on the switchable supply
// ====================================================================

module demb_dsp #(
    parameter FFT_POINTS = 512
) (
    input  wire         clk,
    input  wire         rst,

    // pairs from the decoder
    input  wire         seg_valid,
    input  wire [23:0]  seg_pair,
    input  wire         seg_first,
    input  wire         seg_last,
    input  wire         seg_set,
    output wire         seg_ready,

    // coefficient read
    output wire [1:0]   coef_enable,
    output wire [7:0]   coef_address,
    output wire         coef_dc,
    input  wire [127:0] coef_word,

    // results
    output wire         res_valid,
    output wire [31:0]  res_data,
    output wire         res_last
);

    wire        fwd_in_valid;
    wire [31:0] fwd_in_data;
    wire        fwd_out_valid;
    wire [31:0] fwd_out_data;
    wire [8:0]  fwd_out_index;
    wire        inv_in_valid;
    wire [31:0] inv_in_data;
    wire        inv_out_valid;
    wire [31:0] inv_out_data;
    wire [8:0]  inv_out_index;

    wire        seg_desc_push;
    wire [12:0] seg_desc_data;
    wire        sep_desc_valid;
    wire [12:0] sep_desc_data;
    wire        sep_desc_pop;
    wire        rep_desc_push;
    wire [12:0] rep_desc_data;
    wire        out_desc_valid;
    wire [12:0] out_desc_data;
    wire        out_desc_pop;

    // segmenter
    demb_segmenter u_seg (
        .clk        (clk),
        .rst        (rst),
        .in_valid   (seg_valid),
        .in_pair    (seg_pair),
        .in_first   (seg_first),
        .in_last    (seg_last),
        .in_set     (seg_set),
        .in_ready   (seg_ready),
        .out_valid  (fwd_in_valid),
        .out_data   (fwd_in_data),
        .desc_push  (seg_desc_push),
        .desc_data  (seg_desc_data)
    );

    demb_desc_fifo u_seg_desc (
        .clk        (clk),
        .rst        (rst),
        .push       (seg_desc_push),
        .push_data  (seg_desc_data),
        .valid      (sep_desc_valid),
        .data       (sep_desc_data),
        .pop        (sep_desc_pop)
    );

    // forward transform
    demb_fft #(
        .INVERSE (0)
    ) u_fwd (
        .clk        (clk),
        .rst        (rst),
        .in_valid   (fwd_in_valid),
        .in_data    (fwd_in_data),
        .out_valid  (fwd_out_valid),
        .out_data   (fwd_out_data),
        .out_index  (fwd_out_index)
    );

    // spectral units
    wire         sep_frame_ready;
    wire         sep_frame_bank;
    wire [12:0]  sep_frame_desc;
    wire         sep_read;
    wire         sep_read_bank;
    wire [7:0]   sep_read_address;
    wire         sep_read_second;
    wire         sep_load;
    wire [1:0]   sep_load_mode;
    wire [67:0]  sep_spectra;
    wire         mixed_valid;
    wire         mixed_start;
    wire [63:0]  mixed_data;

    demb_separator u_sep (
        .clk          (clk),
        .rst          (rst),
        .fwd_valid    (fwd_out_valid),
        .fwd_data     (fwd_out_data),
        .fwd_index    (fwd_out_index),
        .desc_valid   (sep_desc_valid),
        .desc_data    (sep_desc_data),
        .desc_pop     (sep_desc_pop),
        .frame_ready  (sep_frame_ready),
        .frame_bank   (sep_frame_bank),
        .frame_desc   (sep_frame_desc),
        .read         (sep_read),
        .read_bank    (sep_read_bank),
        .read_address (sep_read_address),
        .read_second  (sep_read_second),
        .load         (sep_load),
        .load_mode    (sep_load_mode),
        .spectra      (sep_spectra)
    );

    demb_mode_matrix u_mm (
        .clk              (clk),
        .rst              (rst),
        .frame_ready      (sep_frame_ready),
        .frame_bank       (sep_frame_bank),
        .frame_set        (sep_frame_desc[9]),
        .sep_read         (sep_read),
        .sep_read_bank    (sep_read_bank),
        .sep_read_address (sep_read_address),
        .sep_read_second  (sep_read_second),
        .sep_load         (sep_load),
        .sep_load_mode    (sep_load_mode),
        .spectra          (sep_spectra),
        .coef_enable      (coef_enable),
        .coef_address     (coef_address),
        .coef_dc          (coef_dc),
        .coef_word        (coef_word),
        .mixed_valid      (mixed_valid),
        .mixed_start      (mixed_start),
        .mixed_data       (mixed_data)
    );

    demb_repacker u_rep (
        .clk          (clk),
        .rst          (rst),
        .mixed_valid  (mixed_valid),
        .mixed_start  (mixed_start),
        .mixed_data   (mixed_data),
        .frame_desc   (sep_frame_desc),
        .inv_valid    (inv_in_valid),
        .inv_data     (inv_in_data),
        .odesc_push   (rep_desc_push),
        .odesc_data   (rep_desc_data)
    );

    demb_desc_fifo u_rep_desc (
        .clk        (clk),
        .rst        (rst),
        .push       (rep_desc_push),
        .push_data  (rep_desc_data),
        .valid      (out_desc_valid),
        .data       (out_desc_data),
        .pop        (out_desc_pop)
    );

    // inverse transform
    demb_fft #(
        .INVERSE (1)
    ) u_inv (
        .clk        (clk),
        .rst        (rst),
        .in_valid   (inv_in_valid),
        .in_data    (inv_in_data),
        .out_valid  (inv_out_valid),
        .out_data   (inv_out_data),
        .out_index  (inv_out_index)
    );

    // trim and saturate
    demb_output_stage u_out (
        .clk        (clk),
        .rst        (rst),
        .in_valid   (inv_out_valid),
        .in_data    (inv_out_data),
        .in_index   (inv_out_index),
        .desc_valid (out_desc_valid),
        .desc_data  (out_desc_data),
        .desc_pop   (out_desc_pop),
        .res_valid  (res_valid),
        .res_data   (res_data),
        .res_last   (res_last)
    );

endmodule
