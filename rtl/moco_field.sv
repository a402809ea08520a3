// Shift-field unit: band values, band slots and the field stream
module moco_field (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        record_rst_n,
  input  logic        scan_en,

  // frame settings
  input  logic        cfg_smooth_en,
  input  logic        cfg_record_en,
  input  logic [5:0]  cfg_max_shift,

  // patch results from the peak unit
  input  logic        patch_valid,
  input  logic [6:0]  patch_dx8,
  input  logic [6:0]  patch_dy8,
  input  logic        patch_measured,
  input  logic [2:0]  patch_column,
  input  logic [2:0]  patch_band,
  input  logic [1:0]  patch_frame_id,
  input  logic        patch_frame_error,
  input  logic        patch_packet_error,

  // slots for the correlator
  output logic        slot_free,
  input  logic        band_start,

  // field to the warp
  output logic        field_valid,
  input  logic        field_ready,
  output logic [35:0] field_x,
  output logic [35:0] field_y,
  output logic [7:0]  field_row,
  output logic [5:0]  field_beat,
  output logic [1:0]  field_frame_id,

  // records
  output logic        rec_wr_valid,
  output logic [23:0] rec_wr_data,
  output logic        rec_wr_last
);

  // The band unit takes rst_n two or three clk edges late, so the slots and
  // the stream are reset by both resets. After an rst_n pulse shorter than a
  // clk period they can leave reset an edge before the band unit is reset and
  // take a value of the band that the reset cut off; the band unit's reset
  // then clears them again.
  logic        slot_rst_n;

  assign slot_rst_n = rst_n && record_rst_n;

  logic        value_valid;
  logic [6:0]  value_x;
  logic [6:0]  value_y;
  logic        value_last;
  logic [1:0]  value_frame_id;
  logic [2:0]  slot_turn;
  logic        band_release;
  logic [41:0] slot_head;
  logic [2:0]  slot_final;
  logic [5:0]  slot_frame_id;

  moco_field_band u_band (
    .clk                (clk),
    .rst_n              (record_rst_n),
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
    .value_valid        (value_valid),
    .value_x            (value_x),
    .value_y            (value_y),
    .value_last         (value_last),
    .value_frame_id     (value_frame_id),
    .rec_wr_valid       (rec_wr_valid),
    .rec_wr_data        (rec_wr_data),
    .rec_wr_last        (rec_wr_last)
  );

  moco_field_slots u_slots (
    .clk            (clk),
    .rst_n          (slot_rst_n),
    .scan_en        (scan_en),
    .band_start     (band_start),
    .slot_free      (slot_free),
    .value_valid    (value_valid),
    .value_x        (value_x),
    .value_y        (value_y),
    .value_last     (value_last),
    .value_frame_id (value_frame_id),
    .slot_turn      (slot_turn),
    .band_release   (band_release),
    .slot_head      (slot_head),
    .slot_final     (slot_final),
    .slot_frame_id  (slot_frame_id)
  );

  moco_field_stream u_stream (
    .clk            (clk),
    .rst_n          (slot_rst_n),
    .scan_en        (scan_en),
    .slot_head      (slot_head),
    .slot_final     (slot_final),
    .slot_frame_id  (slot_frame_id),
    .slot_turn      (slot_turn),
    .band_release   (band_release),
    .field_valid    (field_valid),
    .field_ready    (field_ready),
    .field_x        (field_x),
    .field_y        (field_y),
    .field_row      (field_row),
    .field_beat     (field_beat),
    .field_frame_id (field_frame_id)
  );

endmodule
