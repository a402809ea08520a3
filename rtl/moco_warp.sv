// Warp: row buffer and bilinear resampling of the frame through the field
//
// Input beats are written into the row buffer through the write queue. Field
// beats are decoded into the source words they need, fetched from the four
// banks two beats ahead, gathered from the row windows and blended. A beat
// issues only against a credit for the output buffer, because the stages from
// the read address to the blend cannot stop once a beat is under way.
module moco_warp (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             wr_valid,
  input  logic [7:0]       wr_row,
  input  logic [5:0]       wr_beat,
  input  logic [31:0]      wr_data,
  input  logic [1:0]       in_frame_id,
  input  logic [8:0]       in_rows_done,
  input  logic             in_closed,
  input  logic [7:0]       in_last_row,
  input  logic [7:0]       prev_last_row,
  output logic [1:0]       warp_frame_id,
  output logic [7:0]       warp_oldest_row,

  input  logic             field_valid,
  output logic             field_ready,
  input  logic [35:0]      field_x,
  input  logic [35:0]      field_y,
  input  logic [7:0]       field_row,
  input  logic [5:0]       field_beat,
  input  logic [1:0]       field_frame_id,

  output logic             pixel_valid,
  input  logic             pixel_ready,
  output logic [31:0]      pixel_data,
  output logic             pixel_sof,
  output logic             pixel_eol,

  output logic [3:0]       rb_en,
  output logic [3:0]       rb_we,
  output logic [3:0][9:0]  rb_addr,
  output logic [63:0]      rb_din,
  input  logic [3:0][63:0] rb_dout
);

  localparam int unsigned CREDITS = 7;

  // last row of a frame, as far as it is known
  function automatic logic [7:0] last_row_of(input logic [1:0] frame, input logic [1:0] input_frame,
                                             input logic closed, input logic [7:0] last_row,
                                             input logic [7:0] previous_last_row);
    if (frame == input_frame) begin
      return closed ? last_row : 8'd255;
    end
    return previous_last_row;
  endfunction

  // decode
  logic [1:0]  head_frame;
  logic [7:0]  head_row;
  logic        head_available;
  logic [7:0]  head_last_row;
  logic        entry_valid;
  logic        entry_take;
  logic [1:0]  entry_frame;
  logic [7:0]  entry_base_row;
  logic [4:0]  entry_base_word;
  logic [5:0]  entry_need;
  logic [2:0]  entry_column;
  logic [44:0] entry_taps;

  moco_warp_decode u_decode (
    .clk             (clk),
    .rst_n           (rst_n),
    .field_valid     (field_valid),
    .field_ready     (field_ready),
    .field_x         (field_x),
    .field_y         (field_y),
    .field_row       (field_row),
    .field_beat      (field_beat),
    .field_frame_id  (field_frame_id),
    .head_frame      (head_frame),
    .head_row        (head_row),
    .head_available  (head_available),
    .head_last_row   (head_last_row),
    .entry_valid     (entry_valid),
    .entry_take      (entry_take),
    .entry_frame     (entry_frame),
    .entry_base_row  (entry_base_row),
    .entry_base_word (entry_base_word),
    .entry_need      (entry_need),
    .entry_column    (entry_column),
    .entry_taps      (entry_taps)
  );

  // write queue
  logic [3:0]       fetch_bank;
  logic [3:0]       forced_bank;
  logic             write_valid;
  logic [1:0]       write_bank;
  logic [9:0]       write_address;
  logic             arriving;
  logic [3:0]       slot_valid;
  logic [3:0][1:0]  slot_frame;
  logic [3:0][7:0]  slot_row;

  moco_warp_queue u_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .wr_valid      (wr_valid),
    .wr_row        (wr_row),
    .wr_beat       (wr_beat),
    .wr_data       (wr_data),
    .in_frame_id   (in_frame_id),
    .fetch_bank    (fetch_bank),
    .forced_bank   (forced_bank),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_address (write_address),
    .rb_din        (rb_din),
    .arriving      (arriving),
    .slot_valid    (slot_valid),
    .slot_frame    (slot_frame),
    .slot_row      (slot_row)
  );

  // Row availability of the output row in the field register: its rows up
  // to min(y + 15, L) are done and none of them still waits in the queue.
  // Queued words of the frame before count as well, because the first row of
  // a frame may be handed over before the input's frame number moves on.
  logic [8:0] needed_row;
  logic       rows_done;
  logic       rows_written;
  logic [1:0] head_previous;

  assign head_last_row = last_row_of(head_frame, in_frame_id, in_closed, in_last_row, prev_last_row);

  always_comb begin
    needed_row = 9'(head_row) + 9'd15;
    if (needed_row > 9'(head_last_row)) begin
      needed_row = 9'(head_last_row);
    end
    if (head_frame == in_frame_id) begin
      rows_done = in_closed || (in_rows_done > 9'(head_row) + 9'd15);
    end else begin
      rows_done = (head_frame == in_frame_id - 2'd1);
    end
    head_previous = head_frame - 2'd1;
    rows_written = !(arriving && ((in_frame_id == head_frame) || (in_frame_id == head_previous))
                     && (9'(wr_row) <= needed_row));
    for (int i = 0; i < 4; i++) begin
      if (slot_valid[i] && ((slot_frame[i] == head_frame) || (slot_frame[i] == head_previous))
          && (9'(slot_row[i]) <= needed_row)) begin
        rows_written = 1'b0;
      end
    end
  end

  assign head_available = rows_done && rows_written;

  // fetch scheduling
  logic        credit;
  logic        issue;
  logic [1:0]  next_frame;
  logic [7:0]  next_row;
  logic [3:0]       landing_valid;
  logic [3:0]       landing_high;
  logic [3:0][1:0]  landing_position;
  logic        beat_valid;
  logic [1:0]  beat_base;
  logic [1:0]  beat_place;
  logic [2:0]  beat_column;
  logic [44:0] beat_taps;

  moco_warp_schedule u_schedule (
    .clk              (clk),
    .rst_n            (rst_n),
    .entry_valid      (entry_valid),
    .entry_take       (entry_take),
    .entry_frame      (entry_frame),
    .entry_base_row   (entry_base_row),
    .entry_base_word  (entry_base_word),
    .entry_need       (entry_need),
    .entry_column     (entry_column),
    .entry_taps       (entry_taps),
    .credit           (credit),
    .issue            (issue),
    .next_frame       (next_frame),
    .next_row         (next_row),
    .fetch_bank       (fetch_bank),
    .forced_bank      (forced_bank),
    .write_valid      (write_valid),
    .write_bank       (write_bank),
    .write_address    (write_address),
    .rb_en            (rb_en),
    .rb_we            (rb_we),
    .rb_addr          (rb_addr),
    .landing_valid    (landing_valid),
    .landing_high     (landing_high),
    .landing_position (landing_position),
    .beat_valid       (beat_valid),
    .beat_base        (beat_base),
    .beat_place       (beat_place),
    .beat_column      (beat_column),
    .beat_taps        (beat_taps)
  );

  // Position for the input's admission rule: the next beat to issue, whose
  // output row reads no row above min(max(y - 15, 0), L).
  logic [7:0] next_last_row;
  logic [7:0] next_oldest;

  assign next_last_row = last_row_of(next_frame, in_frame_id, in_closed, in_last_row, prev_last_row);
  assign next_oldest = (next_row < 8'd15) ? 8'd0 : next_row - 8'd15;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      warp_frame_id <= 2'd0;
      warp_oldest_row <= 8'd0;
    end else begin
      warp_frame_id <= next_frame;
      warp_oldest_row <= (next_oldest > next_last_row) ? next_last_row : next_oldest;
    end
  end

  // gather and blend
  logic                 gathered_valid;
  logic [3:0][3:0][7:0] gathered_taps;
  logic [3:0][3:0]      gathered_weight_x;
  logic [3:0][3:0]      gathered_weight_y;
  logic                 result_valid;
  logic [31:0]          result_data;

  moco_warp_gather u_gather (
    .clk               (clk),
    .rst_n             (rst_n),
    .rb_dout           (rb_dout),
    .landing_valid     (landing_valid),
    .landing_high      (landing_high),
    .landing_position  (landing_position),
    .beat_valid        (beat_valid),
    .beat_base         (beat_base),
    .beat_place        (beat_place),
    .beat_column       (beat_column),
    .beat_taps         (beat_taps),
    .gathered_valid    (gathered_valid),
    .gathered_taps     (gathered_taps),
    .gathered_weight_x (gathered_weight_x),
    .gathered_weight_y (gathered_weight_y)
  );

  moco_warp_blend u_blend (
    .clk               (clk),
    .rst_n             (rst_n),
    .gathered_valid    (gathered_valid),
    .gathered_taps     (gathered_taps),
    .gathered_weight_x (gathered_weight_x),
    .gathered_weight_y (gathered_weight_y),
    .result_valid      (result_valid),
    .result_data       (result_data)
  );

  // Output registers, seven deep: a beat issued now reaches them seven
  // cycles later, so seven credits keep one beat a cycle flowing. The frame
  // markers come from the output position, since every frame gives 256 rows.
  logic [CREDITS-1:0][31:0] output_beat;
  logic [2:0]               output_count;
  logic [2:0]               output_write;
  logic [2:0]               output_read;
  logic [2:0]               in_flight;
  logic                     take;
  logic [7:0]               output_row;
  logic [5:0]               output_column;

  assign take = pixel_valid && pixel_ready;
  assign credit = (in_flight != 3'(CREDITS)) || take;
  assign pixel_valid = (output_count != 3'd0);
  assign pixel_sof = (output_row == 8'd0) && (output_column == 6'd0);
  assign pixel_eol = (output_column == 6'd63);

  always_comb begin
    pixel_data = output_beat[0];
    for (int i = 1; i < CREDITS; i++) begin
      if (output_read == 3'(i)) begin
        pixel_data = output_beat[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 3'd0;
      output_count <= 3'd0;
      output_write <= 3'd0;
      output_read <= 3'd0;
      output_row <= 8'd0;
      output_column <= 6'd0;
    end else begin
      in_flight <= in_flight + 3'(issue) - 3'(take);
      output_count <= output_count + 3'(result_valid) - 3'(take);
      if (result_valid) begin
        output_write <= (output_write == 3'(CREDITS - 1)) ? 3'd0 : output_write + 3'd1;
      end
      if (take) begin
        output_read <= (output_read == 3'(CREDITS - 1)) ? 3'd0 : output_read + 3'd1;
        output_column <= output_column + 6'd1;
        output_row <= output_row + 8'(output_column == 6'd63);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      output_beat[output_write] <= result_data;
    end
  end

  assert property (@(posedge clk) result_valid |-> (output_count != 3'(CREDITS)) || take);

endmodule
