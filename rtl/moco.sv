// Tramore-MOCO top: units, memories and reset synchronizers
module moco #(
  parameter int LANES = 13
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rec_clk,
  input  logic        rec_rst_n,

  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [31:0] pix_data,
  input  logic        pix_sof,
  input  logic        pix_eol,
  input  logic        pix_pkt,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic        out_sof,
  output logic        out_eol,

  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [31:0] rec_data,
  output logic        rec_last,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // pixel-domain reset
  logic rst_n_sync;

  moco_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_sync)
  );

  // The shift-field band unit and the record FIFO's write side take rst_n
  // two edges later, at a clk edge. An assertion then never changes what the
  // FIFO's pointers, words and drop count load, which rst_n leaves alone.
  logic record_rst_n;

  moco_reset_retime u_record_reset_sync (
    .clk           (clk),
    .rst_n         (rst_n_sync),
    .test_mode     (test_mode),
    .rst_n_retimed (record_rst_n)
  );

  // Scan chains are stitched in the layout, which drives scan_out from
  // the last flop of each chain. Until then the outputs are tied low and
  // scan_in is unused.
  assign scan_out = 8'd0;

  // input to warp and binning
  logic        wr_valid;
  logic [7:0]  wr_row;
  logic [5:0]  wr_beat;
  logic [31:0] wr_data;
  logic [1:0]  bin_frame_id;
  logic [1:0]  in_frame_id;
  logic [8:0]  in_rows_done;
  logic        in_closed;
  logic [7:0]  in_last_row;
  logic [7:0]  prev_last_row;
  logic [1:0]  warp_frame_id;
  logic [7:0]  warp_oldest_row;
  logic        complete_valid;
  logic [7:0]  complete_last_row;
  logic        complete_busy;
  logic        frame_error;
  logic        packet_error;

  // template writes and frame settings
  logic        tp_wr_valid;
  logic [6:0]  tp_wr_row;
  logic [3:0]  tp_wr_word;
  logic [63:0] tp_wr_data;
  logic        template_loaded;
  logic        cfg_smooth_en;
  logic        cfg_record_en;
  logic [5:0]  cfg_max_shift;
  logic [23:0] cfg_score_threshold;

  // binning to correlator
  logic            bb_wr_valid;
  logic [5:0]      bb_wr_row;
  logic [3:0]      bb_wr_word;
  logic [63:0]     bb_wr_data;
  logic            band_valid;
  logic [1:0]      band_frame_id;
  logic [2:0]      band_index;
  logic [6:0][7:0] band_means;
  logic            band_frame_error;
  logic            band_packet_error;
  logic            band_pop;
  logic [8:0]      corr_next_binned_row;

  // correlator to peak
  logic        slot_free;
  logic        band_start;
  logic        score_valid;
  logic [26:0] score;
  logic        score_last;
  logic [2:0]  score_patch;
  logic [2:0]  score_band;
  logic [1:0]  score_frame_id;
  logic        score_frame_error;
  logic        score_packet_error;

  // peak to shift field
  logic        patch_valid;
  logic [6:0]  patch_dx8;
  logic [6:0]  patch_dy8;
  logic        patch_measured;
  logic [2:0]  patch_column;
  logic [2:0]  patch_band;
  logic [1:0]  patch_frame_id;
  logic        patch_frame_error;
  logic        patch_packet_error;

  // shift field to warp and record
  logic        field_valid;
  logic        field_ready;
  logic [35:0] field_x;
  logic [35:0] field_y;
  logic [7:0]  field_row;
  logic [5:0]  field_beat;
  logic [1:0]  field_frame_id;
  logic        rec_wr_valid;
  logic [23:0] rec_wr_data;
  logic        rec_wr_last;

  // warp to output
  logic        pixel_valid;
  logic        pixel_ready;
  logic [31:0] pixel_data;
  logic        pixel_sof;
  logic        pixel_eol;

  // memory ports
  logic [3:0]       rb_en;
  logic [3:0]       rb_we;
  logic [3:0][9:0]  rb_addr;
  logic [63:0]      rb_din;
  logic [3:0][63:0] rb_dout;
  logic [1:0]       template_mem_en;
  logic [1:0]       template_mem_we;
  logic [1:0][9:0]  template_mem_addr;
  logic [1:0][63:0] template_mem_din;
  logic [1:0][63:0] template_mem_dout;
  logic [1:0]       band_mem_en;
  logic [1:0]       band_mem_we;
  logic [1:0][8:0]  band_mem_addr;
  logic [1:0][63:0] band_mem_din;
  logic [1:0][63:0] band_mem_dout;

  // units
  moco_input u_input (
    .clk                  (clk),
    .rst_n                (rst_n_sync),
    .pix_valid            (pix_valid),
    .pix_ready            (pix_ready),
    .pix_data             (pix_data),
    .pix_sof              (pix_sof),
    .pix_eol              (pix_eol),
    .pix_pkt              (pix_pkt),
    .wr_valid             (wr_valid),
    .wr_row               (wr_row),
    .wr_beat              (wr_beat),
    .wr_data              (wr_data),
    .bin_frame_id         (bin_frame_id),
    .in_frame_id          (in_frame_id),
    .in_rows_done         (in_rows_done),
    .in_closed            (in_closed),
    .in_last_row          (in_last_row),
    .prev_last_row        (prev_last_row),
    .warp_frame_id        (warp_frame_id),
    .warp_oldest_row      (warp_oldest_row),
    .corr_next_binned_row (corr_next_binned_row),
    .complete_valid       (complete_valid),
    .complete_last_row    (complete_last_row),
    .complete_busy        (complete_busy),
    .frame_error          (frame_error),
    .packet_error         (packet_error),
    .tp_wr_valid          (tp_wr_valid),
    .tp_wr_row            (tp_wr_row),
    .tp_wr_word           (tp_wr_word),
    .tp_wr_data           (tp_wr_data),
    .template_loaded      (template_loaded),
    .cfg_smooth_en        (cfg_smooth_en),
    .cfg_record_en        (cfg_record_en),
    .cfg_max_shift        (cfg_max_shift),
    .cfg_score_threshold  (cfg_score_threshold)
  );

  moco_binning u_binning (
    .clk                  (clk),
    .rst_n                (rst_n_sync),
    .scan_en              (scan_en),
    .wr_valid             (wr_valid),
    .wr_row               (wr_row),
    .wr_beat              (wr_beat),
    .wr_data              (wr_data),
    .bin_frame_id         (bin_frame_id),
    .complete_valid       (complete_valid),
    .complete_last_row    (complete_last_row),
    .complete_busy        (complete_busy),
    .frame_error          (frame_error),
    .packet_error         (packet_error),
    .corr_next_binned_row (corr_next_binned_row),
    .bb_wr_valid          (bb_wr_valid),
    .bb_wr_row            (bb_wr_row),
    .bb_wr_word           (bb_wr_word),
    .bb_wr_data           (bb_wr_data),
    .band_valid           (band_valid),
    .band_frame_id        (band_frame_id),
    .band_index           (band_index),
    .band_means           (band_means),
    .band_frame_error     (band_frame_error),
    .band_packet_error    (band_packet_error),
    .band_pop             (band_pop)
  );

  moco_correlator #(
    .LANES (LANES)
  ) u_correlator (
    .clk                  (clk),
    .rst_n                (rst_n_sync),
    .scan_en              (scan_en),
    .bb_wr_valid          (bb_wr_valid),
    .bb_wr_row            (bb_wr_row),
    .bb_wr_word           (bb_wr_word),
    .bb_wr_data           (bb_wr_data),
    .band_valid           (band_valid),
    .band_frame_id        (band_frame_id),
    .band_index           (band_index),
    .band_means           (band_means),
    .band_frame_error     (band_frame_error),
    .band_packet_error    (band_packet_error),
    .band_pop             (band_pop),
    .tp_wr_valid          (tp_wr_valid),
    .tp_wr_row            (tp_wr_row),
    .tp_wr_word           (tp_wr_word),
    .tp_wr_data           (tp_wr_data),
    .template_loaded      (template_loaded),
    .corr_next_binned_row (corr_next_binned_row),
    .slot_free            (slot_free),
    .band_start           (band_start),
    .score_valid          (score_valid),
    .score                (score),
    .score_last           (score_last),
    .score_patch          (score_patch),
    .score_band           (score_band),
    .score_frame_id       (score_frame_id),
    .score_frame_error    (score_frame_error),
    .score_packet_error   (score_packet_error),
    .template_mem_en      (template_mem_en),
    .template_mem_we      (template_mem_we),
    .template_mem_addr    (template_mem_addr),
    .template_mem_din     (template_mem_din),
    .template_mem_dout    (template_mem_dout),
    .band_mem_en          (band_mem_en),
    .band_mem_we          (band_mem_we),
    .band_mem_addr        (band_mem_addr),
    .band_mem_din         (band_mem_din),
    .band_mem_dout        (band_mem_dout)
  );

  moco_peak u_peak (
    .clk                 (clk),
    .rst_n               (rst_n_sync),
    .scan_en             (scan_en),
    .score_valid         (score_valid),
    .score               (score),
    .score_last          (score_last),
    .score_patch         (score_patch),
    .score_band          (score_band),
    .score_frame_id      (score_frame_id),
    .score_frame_error   (score_frame_error),
    .score_packet_error  (score_packet_error),
    .cfg_score_threshold (cfg_score_threshold),
    .patch_valid         (patch_valid),
    .patch_dx8           (patch_dx8),
    .patch_dy8           (patch_dy8),
    .patch_measured      (patch_measured),
    .patch_column        (patch_column),
    .patch_band          (patch_band),
    .patch_frame_id      (patch_frame_id),
    .patch_frame_error   (patch_frame_error),
    .patch_packet_error  (patch_packet_error)
  );

  moco_field u_field (
    .clk                (clk),
    .rst_n              (rst_n_sync),
    .record_rst_n       (record_rst_n),
    .scan_en            (scan_en),
    .cfg_smooth_en      (cfg_smooth_en),
    .cfg_record_en      (cfg_record_en),
    .cfg_max_shift      (cfg_max_shift),
    .patch_valid        (patch_valid),
    .patch_dx8          (patch_dx8),
    .patch_dy8          (patch_dy8),
    .patch_measured     (patch_measured),
    .patch_column       (patch_column),
    .patch_band         (patch_band),
    .patch_frame_id     (patch_frame_id),
    .patch_frame_error  (patch_frame_error),
    .patch_packet_error (patch_packet_error),
    .slot_free          (slot_free),
    .band_start         (band_start),
    .field_valid        (field_valid),
    .field_ready        (field_ready),
    .field_x            (field_x),
    .field_y            (field_y),
    .field_row          (field_row),
    .field_beat         (field_beat),
    .field_frame_id     (field_frame_id),
    .rec_wr_valid       (rec_wr_valid),
    .rec_wr_data        (rec_wr_data),
    .rec_wr_last        (rec_wr_last)
  );

  moco_warp u_warp (
    .clk             (clk),
    .rst_n           (rst_n_sync),
    .wr_valid        (wr_valid),
    .wr_row          (wr_row),
    .wr_beat         (wr_beat),
    .wr_data         (wr_data),
    .in_frame_id     (in_frame_id),
    .in_rows_done    (in_rows_done),
    .in_closed       (in_closed),
    .in_last_row     (in_last_row),
    .prev_last_row   (prev_last_row),
    .warp_frame_id   (warp_frame_id),
    .warp_oldest_row (warp_oldest_row),
    .field_valid     (field_valid),
    .field_ready     (field_ready),
    .field_x         (field_x),
    .field_y         (field_y),
    .field_row       (field_row),
    .field_beat      (field_beat),
    .field_frame_id  (field_frame_id),
    .pixel_valid     (pixel_valid),
    .pixel_ready     (pixel_ready),
    .pixel_data      (pixel_data),
    .pixel_sof       (pixel_sof),
    .pixel_eol       (pixel_eol),
    .rb_en           (rb_en),
    .rb_we           (rb_we),
    .rb_addr         (rb_addr),
    .rb_din          (rb_din),
    .rb_dout         (rb_dout)
  );

  moco_output u_output (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .pixel_valid (pixel_valid),
    .pixel_ready (pixel_ready),
    .pixel_data  (pixel_data),
    .pixel_sof   (pixel_sof),
    .pixel_eol   (pixel_eol),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_sof     (out_sof),
    .out_eol     (out_eol)
  );

  moco_record u_record (
    .clk          (clk),
    .record_rst_n (record_rst_n),
    .rec_clk      (rec_clk),
    .rec_rst_n    (rec_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .rec_wr_valid (rec_wr_valid),
    .rec_wr_data  (rec_wr_data),
    .rec_wr_last  (rec_wr_last),
    .rec_valid    (rec_valid),
    .rec_ready    (rec_ready),
    .rec_data     (rec_data),
    .rec_last     (rec_last)
  );

  // row buffer
  moco_sram_1024x64 RB0 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (rb_en[0]),
    .we      (rb_we[0]),
    .addr    (rb_addr[0]),
    .din     (rb_din),
    .dout    (rb_dout[0])
  );

  moco_sram_1024x64 RB1 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (rb_en[1]),
    .we      (rb_we[1]),
    .addr    (rb_addr[1]),
    .din     (rb_din),
    .dout    (rb_dout[1])
  );

  moco_sram_1024x64 RB2 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (rb_en[2]),
    .we      (rb_we[2]),
    .addr    (rb_addr[2]),
    .din     (rb_din),
    .dout    (rb_dout[2])
  );

  moco_sram_1024x64 RB3 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (rb_en[3]),
    .we      (rb_we[3]),
    .addr    (rb_addr[3]),
    .din     (rb_din),
    .dout    (rb_dout[3])
  );

  // template store
  moco_sram_1024x64 T0 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (template_mem_en[0]),
    .we      (template_mem_we[0]),
    .addr    (template_mem_addr[0]),
    .din     (template_mem_din[0]),
    .dout    (template_mem_dout[0])
  );

  moco_sram_1024x64 T1 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (template_mem_en[1]),
    .we      (template_mem_we[1]),
    .addr    (template_mem_addr[1]),
    .din     (template_mem_din[1]),
    .dout    (template_mem_dout[1])
  );

  // band buffer
  moco_sram_512x64 B0 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (band_mem_en[0]),
    .we      (band_mem_we[0]),
    .addr    (band_mem_addr[0]),
    .din     (band_mem_din[0]),
    .dout    (band_mem_dout[0])
  );

  moco_sram_512x64 B1 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (band_mem_en[1]),
    .we      (band_mem_we[1]),
    .addr    (band_mem_addr[1]),
    .din     (band_mem_din[1]),
    .dout    (band_mem_dout[1])
  );

endmodule
