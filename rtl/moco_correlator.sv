// Patch correlator over the band buffer and the template store
//
// A band runs its seven patches in order, each in batches of LANES consecutive
// shifts. One mean-removed patch pixel a cycle is broadcast to every lane, and
// each lane multiplies it with the template pixel that its select picks from
// the row windows, then accumulates. At the end of a batch the accumulators
// are copied to score registers, which shift out to the peak unit while the
// next batch runs. A frame without a template streams zero scores instead.

module moco_correlator #(
  parameter int LANES = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // band-buffer writes
  input  logic             bb_wr_valid,
  input  logic [5:0]       bb_wr_row,
  input  logic [3:0]       bb_wr_word,
  input  logic [63:0]      bb_wr_data,

  // ready bands
  input  logic             band_valid,
  input  logic [1:0]       band_frame_id,
  input  logic [2:0]       band_index,
  input  logic [55:0]      band_means,
  input  logic             band_frame_error,
  input  logic             band_packet_error,
  output logic             band_pop,

  // template writes and state
  input  logic             tp_wr_valid,
  input  logic [6:0]       tp_wr_row,
  input  logic [3:0]       tp_wr_word,
  input  logic [63:0]      tp_wr_data,
  input  logic             template_loaded,
  output logic [8:0]       corr_next_binned_row,

  // shift-field slots
  input  logic             slot_free,
  output logic             band_start,

  // scores
  output logic             score_valid,
  output logic [26:0]      score,
  output logic             score_last,
  output logic [2:0]       score_patch,
  output logic [2:0]       score_band,
  output logic [1:0]       score_frame_id,
  output logic             score_frame_error,
  output logic             score_packet_error,

  // template store, index 0 is T0
  output logic [1:0]       template_mem_en,
  output logic [1:0]       template_mem_we,
  output logic [1:0][9:0]  template_mem_addr,
  output logic [1:0][63:0] template_mem_din,
  input  logic [1:0][63:0] template_mem_dout,

  // band buffer, index 0 is B0
  output logic [1:0]       band_mem_en,
  output logic [1:0]       band_mem_we,
  output logic [1:0][8:0]  band_mem_addr,
  output logic [1:0][63:0] band_mem_din,
  input  logic [1:0][63:0] band_mem_dout
);

  localparam int BATCHES = (169 + LANES - 1) / LANES;
  localparam int WINDOWS = (LANES == 13) ? 1 : (LANES + 11) / 13 + 1;
  localparam int WINDOW_BITS = (WINDOWS > 2) ? 2 : 1;
  localparam int ROW_STEP = LANES / 13;
  localparam int PHASE_STEP = LANES % 13;
  localparam int SPAN = LANES + 12;

  // band control
  logic       busy;
  logic       template_present;
  logic       present_now;
  logic       run_start;
  logic       zero_start;
  logic       finish;
  logic [8:0] next_binned_row;

  assign band_start = !busy && band_valid && slot_free;
  assign present_now = (band_index == 3'd0) ? template_loaded : template_present;
  assign run_start = band_start && present_now;
  assign zero_start = band_start && !present_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      busy <= 1'b0;
    else if (band_start)
      busy <= 1'b1;
    else if (finish)
      busy <= 1'b0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      template_present <= 1'b0;
    else if (band_start && band_index == 3'd0)
      template_present <= template_loaded;
  end

  // Bands finish in order, so the bound moves to the next band of the frame,
  // or to band 0 of the next frame after band 6.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      next_binned_row <= 9'd0;
    else if (finish && band_index == 3'd6)
      next_binned_row <= {band_frame_id + 2'd1, 7'd0};
    else if (finish)
      next_binned_row <= {band_frame_id, band_index + 3'd1, 4'd0};
  end

  assign corr_next_binned_row = next_binned_row;
  assign band_pop = finish;

  // template fetch sequencer: patch, batch, patch row, word, window
  logic                   fetch_active;
  logic [2:0]             fetch_patch;
  logic [3:0]             fetch_batch;
  logic [4:0]             fetch_row;
  logic [2:0]             fetch_word;
  logic [WINDOW_BITS-1:0] fetch_window;
  logic [3:0]             fetch_shift_row;
  logic [3:0]             fetch_phase;
  logic [WINDOWS-1:0]     window_full;
  logic                   fetch_blocked;
  logic                   fetch_issue;
  logic                   fetch_row_done;
  logic                   fetch_batch_done;
  logic signed [9:0]      template_row_raw;
  logic [6:0]             template_row;
  logic signed [5:0]      template_word_raw;
  logic                   template_word_outside;
  logic                   template_read;
  logic [4:0]             fetch_phase_sum;
  logic                   fetch_phase_wrap;

  always_comb begin
    fetch_blocked = 1'b0;
    for (int r = 0; r < WINDOWS; r++) begin
      if (fetch_window == WINDOW_BITS'(r))
        fetch_blocked = window_full[r];
    end
  end

  assign fetch_issue = fetch_active && !fetch_blocked;
  assign fetch_row_done = fetch_window == WINDOW_BITS'(WINDOWS - 1) && fetch_word == 3'd5;
  assign fetch_batch_done = fetch_row_done && fetch_row == 5'd31;

  // v = 16k + y - dy - window, clamped, with dy = shift_row - 6 for the batch
  assign template_row_raw = $signed({3'd0, band_index, 4'd0})
                          + $signed({5'd0, fetch_row})
                          + 10'sd6
                          - $signed({6'd0, fetch_shift_row})
                          - $signed({8'd0, 2'(fetch_window)});

  always_comb begin
    if (template_row_raw < 0)
      template_row = 7'd0;
    else if (template_row_raw > 10'sd127)
      template_row = 7'd127;
    else
      template_row = template_row_raw[6:0];
  end

  // Words -1 and 16 lie past the template edge and are made from their
  // neighbour in the window, so they take a queue place but no read.
  assign template_word_raw = $signed({2'd0, fetch_patch, 1'b0})
                           + $signed({3'd0, fetch_word})
                           - 6'sd1;
  assign template_word_outside = template_word_raw < 0 || template_word_raw > 6'sd15;
  assign template_read = fetch_issue && !template_word_outside;

  assign fetch_phase_sum = {1'b0, fetch_phase} + 5'(PHASE_STEP);
  assign fetch_phase_wrap = fetch_phase_sum >= 5'd13;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      fetch_patch <= 3'd0;
      fetch_batch <= 4'd0;
      fetch_row <= 5'd0;
      fetch_word <= 3'd0;
      fetch_window <= '0;
      fetch_shift_row <= 4'd0;
      fetch_phase <= 4'd0;
    end else if (run_start) begin
      fetch_active <= 1'b1;
    end else if (fetch_issue) begin
      if (fetch_window == WINDOW_BITS'(WINDOWS - 1))
        fetch_window <= '0;
      else
        fetch_window <= fetch_window + 1'b1;

      if (fetch_row_done)
        fetch_word <= 3'd0;
      else if (fetch_window == WINDOW_BITS'(WINDOWS - 1))
        fetch_word <= fetch_word + 3'd1;

      if (fetch_row_done)
        fetch_row <= fetch_row + 5'd1;

      if (fetch_batch_done && fetch_batch == 4'(BATCHES - 1)) begin
        fetch_batch <= 4'd0;
        fetch_shift_row <= 4'd0;
        fetch_phase <= 4'd0;
        if (fetch_patch == 3'd6) begin
          fetch_patch <= 3'd0;
          fetch_active <= 1'b0;
        end else begin
          fetch_patch <= fetch_patch + 3'd1;
        end
      end else if (fetch_batch_done) begin
        fetch_batch <= fetch_batch + 4'd1;
        fetch_shift_row <= fetch_shift_row + 4'(ROW_STEP) + {3'd0, fetch_phase_wrap};
        if (fetch_phase_wrap)
          fetch_phase <= 4'(fetch_phase_sum - 5'd13);
        else
          fetch_phase <= fetch_phase_sum[3:0];
      end
    end
  end

  // template reads: address, read, capture, then into the window queue
  logic                   fetch_sent_valid;
  logic [WINDOW_BITS-1:0] fetch_sent_window;
  logic                   fetch_sent_macro;
  logic                   fetch_held_valid;
  logic [WINDOW_BITS-1:0] fetch_held_window;
  logic                   fetch_held_macro;
  logic [1:0][63:0]       template_capture;
  logic [63:0]            template_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_sent_valid <= 1'b0;
      fetch_sent_window <= '0;
      fetch_sent_macro <= 1'b0;
      fetch_held_valid <= 1'b0;
      fetch_held_window <= '0;
      fetch_held_macro <= 1'b0;
    end else begin
      fetch_sent_valid <= fetch_issue;
      fetch_sent_window <= fetch_window;
      fetch_sent_macro <= template_row[0];
      fetch_held_valid <= fetch_sent_valid;
      fetch_held_window <= fetch_sent_window;
      fetch_held_macro <= fetch_sent_macro;
    end
  end

  always_ff @(posedge clk) begin
    template_capture <= template_mem_dout;
  end

  assign template_data = template_capture[fetch_held_macro];

  // Template writes come only while no band runs, and take the port anyway.
  for (genvar i = 0; i < 2; i++) begin : gen_template_port
    logic write;

    assign write = tp_wr_valid && tp_wr_row[0] == 1'(i);
    assign template_mem_en[i] = write || (template_read && template_row[0] == 1'(i));
    assign template_mem_we[i] = write;
    assign template_mem_addr[i] = write ? {tp_wr_row[6:1], tp_wr_word}
                                        : {template_row[6:1], template_word_raw[3:0]};
    assign template_mem_din[i] = tp_wr_data;
  end

  // patch pixel reads: patch, batch, patch row, word
  logic       pixel_active;
  logic [2:0] pixel_patch;
  logic [3:0] pixel_batch;
  logic [4:0] pixel_row;
  logic [1:0] pixel_word;
  logic [1:0] pixel_ahead;
  logic [1:0] pixel_available;
  logic       pixel_sent;
  logic       pixel_conflict;
  logic       pixel_issue;
  logic [5:0] pixel_buffer_row;
  logic [2:0] pixel_buffer_column;
  logic       word_consumed;
  logic       go;

  assign pixel_conflict = bb_wr_valid && bb_wr_word[0] == pixel_word[0];
  assign pixel_issue = pixel_active && pixel_ahead != 2'd2 && !pixel_conflict;
  assign pixel_buffer_row = {band_index[1:0], 4'd0} + {1'b0, pixel_row};
  assign pixel_buffer_column = pixel_patch + {2'd0, pixel_word[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_active <= 1'b0;
      pixel_patch <= 3'd0;
      pixel_batch <= 4'd0;
      pixel_row <= 5'd0;
      pixel_word <= 2'd0;
    end else if (run_start) begin
      pixel_active <= 1'b1;
    end else if (pixel_issue) begin
      pixel_word <= pixel_word + 2'd1;
      if (pixel_word == 2'd3)
        pixel_row <= pixel_row + 5'd1;
      if (pixel_word == 2'd3 && pixel_row == 5'd31) begin
        if (pixel_batch == 4'(BATCHES - 1)) begin
          pixel_batch <= 4'd0;
          if (pixel_patch == 3'd6) begin
            pixel_patch <= 3'd0;
            pixel_active <= 1'b0;
          end else begin
            pixel_patch <= pixel_patch + 3'd1;
          end
        end else begin
          pixel_batch <= pixel_batch + 4'd1;
        end
      end
    end
  end

  // A word is read again only after its macro's previous word is used up,
  // because the capture register is its only store.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_sent <= 1'b0;
      pixel_ahead <= 2'd0;
      pixel_available <= 2'd0;
    end else begin
      pixel_sent <= pixel_issue;
      pixel_ahead <= pixel_ahead + {1'b0, pixel_issue} - {1'b0, word_consumed};
      pixel_available <= pixel_available + {1'b0, pixel_sent} - {1'b0, word_consumed};
    end
  end

  logic [1:0][63:0] band_capture;

  always_ff @(posedge clk) begin
    band_capture <= band_mem_dout;
  end

  // Binning writes are never refused, so they win the port and the read waits.
  for (genvar i = 0; i < 2; i++) begin : gen_band_port
    logic write;

    assign write = bb_wr_valid && bb_wr_word[0] == 1'(i);
    assign band_mem_en[i] = write || (pixel_issue && pixel_word[0] == 1'(i));
    assign band_mem_we[i] = write;
    assign band_mem_addr[i] = write ? {bb_wr_row, bb_wr_word[3:1]}
                                    : {pixel_buffer_row, pixel_buffer_column};
    assign band_mem_din[i] = bb_wr_data;
  end

  // compute position: patch, batch, patch row, column
  logic       compute_active;
  logic [2:0] compute_patch;
  logic [3:0] compute_batch;
  logic [4:0] compute_row;
  logic [4:0] compute_column;
  logic [3:0] compute_phase;
  logic [7:0] compute_first_shift;
  logic [4:0] compute_phase_sum;
  logic       compute_phase_wrap;
  logic       compute_batch_done;
  logic [WINDOWS-1:0] window_ready;

  assign go = compute_active && pixel_available != 2'd0 && &window_ready;
  assign word_consumed = go && compute_column[2:0] == 3'd7;
  assign compute_batch_done = compute_row == 5'd31 && compute_column == 5'd31;
  assign compute_phase_sum = {1'b0, compute_phase} + 5'(PHASE_STEP);
  assign compute_phase_wrap = compute_phase_sum >= 5'd13;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compute_active <= 1'b0;
      compute_patch <= 3'd0;
      compute_batch <= 4'd0;
      compute_row <= 5'd0;
      compute_column <= 5'd0;
      compute_phase <= 4'd0;
      compute_first_shift <= 8'd0;
    end else if (run_start) begin
      compute_active <= 1'b1;
    end else if (go) begin
      compute_column <= compute_column + 5'd1;
      if (compute_column == 5'd31)
        compute_row <= compute_row + 5'd1;
      if (compute_batch_done && compute_batch == 4'(BATCHES - 1)) begin
        compute_batch <= 4'd0;
        compute_phase <= 4'd0;
        compute_first_shift <= 8'd0;
        if (compute_patch == 3'd6) begin
          compute_patch <= 3'd0;
          compute_active <= 1'b0;
        end else begin
          compute_patch <= compute_patch + 3'd1;
        end
      end else if (compute_batch_done) begin
        compute_batch <= compute_batch + 4'd1;
        compute_first_shift <= compute_first_shift + 8'(LANES);
        if (compute_phase_wrap)
          compute_phase <= 4'(compute_phase_sum - 5'd13);
        else
          compute_phase <= compute_phase_sum[3:0];
      end
    end
  end

  // template row windows, on gates that all windows share
  logic [WINDOWS-1:0][12:0][7:0] window_pixels;
  logic                          go_clk;
  logic                          feed;
  logic                          feed_clk;
  logic                          queue_clk;

  assign feed = go && (compute_column == 5'd0 || compute_column[2:0] == 3'd1);

  moco_clock_gate go_gate (
    .clk       (clk),
    .enable    (go),
    .scan_en   (scan_en),
    .gated_clk (go_clk)
  );

  moco_clock_gate feed_gate (
    .clk       (clk),
    .enable    (feed),
    .scan_en   (scan_en),
    .gated_clk (feed_clk)
  );

  moco_clock_gate queue_gate (
    .clk       (clk),
    .enable    (feed || fetch_held_valid),
    .scan_en   (scan_en),
    .gated_clk (queue_clk)
  );

  for (genvar r = 0; r < WINDOWS; r++) begin : gen_window
    moco_correlator_window template_window (
      .clk         (clk),
      .rst_n       (rst_n),
      .window_clk  (go_clk),
      .feed_clk    (feed_clk),
      .queue_clk   (queue_clk),
      .reserve     (fetch_issue && fetch_window == WINDOW_BITS'(r)),
      .arrive      (fetch_held_valid && fetch_held_window == WINDOW_BITS'(r)),
      .arrive_data (template_data),
      .go          (go),
      .column      (compute_column),
      .left_edge   (compute_patch == 3'd0),
      .right_edge  (compute_patch == 3'd6),
      .full        (window_full[r]),
      .ready       (window_ready[r]),
      .pixels      (window_pixels[r])
    );
  end

  // stage 0: windows, patch pixel and the batch's select
  logic       stage0_valid;
  logic       stage0_first;
  logic       stage0_last;
  logic [7:0] stage0_pixel;
  logic [7:0] stage0_mean;
  logic [3:0] stage0_phase;
  logic [2:0] end_patch;
  logic [7:0] end_first_shift;
  logic [63:0] pixel_word_data;
  logic [7:0]  patch_mean;

  assign pixel_word_data = band_capture[compute_column[3]];

  always_comb begin
    patch_mean = band_means[7:0];
    for (int j = 1; j < 7; j++) begin
      if (compute_patch == 3'(j))
        patch_mean = band_means[8*j +: 8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage0_valid <= 1'b0;
      stage0_first <= 1'b0;
      stage0_last <= 1'b0;
    end else begin
      stage0_valid <= go;
      stage0_first <= go && compute_row == 5'd0 && compute_column == 5'd0;
      stage0_last <= go && compute_batch_done;
    end
  end

  always_ff @(posedge go_clk) begin
    stage0_pixel <= pixel_word_data[8*compute_column[2:0] +: 8];
    stage0_mean <= patch_mean;
    stage0_phase <= compute_phase;
  end

  // The batch's patch and first shift are kept for its read-out, which
  // starts a few cycles after its last pixel.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_patch <= 3'd0;
      end_first_shift <= 8'd0;
    end else if (go && compute_batch_done) begin
      end_patch <= compute_patch;
      end_first_shift <= compute_first_shift;
    end
  end

  // stage 1: lane selects and the mean-removed pixel
  // Lane l takes shift s0 + l, which is entry phase + l of the windows laid
  // end to end in shift order, so one shifter by the batch phase serves all.
  logic [SPAN-1:0][7:0] spread;
  logic [SPAN-1:0][7:0] shift_by_one;
  logic [SPAN-1:0][7:0] shift_by_two;
  logic [SPAN-1:0][7:0] shift_by_four;
  logic [SPAN-1:0][7:0] shift_by_eight;

  for (genvar t = 0; t < SPAN; t++) begin : gen_spread
    if (t / 13 < WINDOWS) begin : gen_used
      assign spread[t] = window_pixels[t/13][12 - t%13];
    end else begin : gen_unused
      assign spread[t] = 8'd0;
    end
  end

  for (genvar t = 0; t < SPAN; t++) begin : gen_shift
    if (t + 1 < SPAN) begin : gen_one
      assign shift_by_one[t] = stage0_phase[0] ? spread[t+1] : spread[t];
    end else begin : gen_one_end
      assign shift_by_one[t] = spread[t];
    end
    if (t + 2 < SPAN) begin : gen_two
      assign shift_by_two[t] = stage0_phase[1] ? shift_by_one[t+2] : shift_by_one[t];
    end else begin : gen_two_end
      assign shift_by_two[t] = shift_by_one[t];
    end
    if (t + 4 < SPAN) begin : gen_four
      assign shift_by_four[t] = stage0_phase[2] ? shift_by_two[t+4] : shift_by_two[t];
    end else begin : gen_four_end
      assign shift_by_four[t] = shift_by_two[t];
    end
    if (t + 8 < SPAN) begin : gen_eight
      assign shift_by_eight[t] = stage0_phase[3] ? shift_by_four[t+8] : shift_by_four[t];
    end else begin : gen_eight_end
      assign shift_by_eight[t] = shift_by_four[t];
    end
  end

  logic                  stage1_valid;
  logic                  stage1_first;
  logic                  stage1_last;
  logic [LANES-1:0][7:0] pick;
  logic signed [8:0]     stage1_pixel;
  logic                  stage1_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_first <= 1'b0;
      stage1_last <= 1'b0;
    end else begin
      stage1_valid <= stage0_valid;
      stage1_first <= stage0_first;
      stage1_last <= stage0_last;
    end
  end

  moco_clock_gate stage1_gate (
    .clk       (clk),
    .enable    (stage0_valid),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    for (int l = 0; l < LANES; l++)
      pick[l] <= shift_by_eight[l];
    stage1_pixel <= $signed({1'b0, stage0_pixel}) - $signed({1'b0, stage0_mean});
  end

  // stages 2 and 3 in the lanes: multiply, then accumulate
  logic stage2_valid;
  logic stage2_first;
  logic stage2_last;
  logic score_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_first <= 1'b0;
      stage2_last <= 1'b0;
      score_load <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_first <= stage1_first;
      stage2_last <= stage1_last;
      score_load <= stage2_valid && stage2_last;
    end
  end

  logic                   read_active;
  logic [LANES:0][26:0]   lane_score;
  logic                   product_clk;
  logic                   accumulate_clk;
  logic                   score_clk;

  // one gate per stage serves every lane
  moco_clock_gate product_gate (
    .clk       (clk),
    .enable    (stage1_valid),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  moco_clock_gate accumulate_gate (
    .clk       (clk),
    .enable    (stage2_valid),
    .scan_en   (scan_en),
    .gated_clk (accumulate_clk)
  );

  moco_clock_gate score_gate (
    .clk       (clk),
    .enable    (score_load || read_active),
    .scan_en   (scan_en),
    .gated_clk (score_clk)
  );

  assign lane_score[LANES] = 27'd0;

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    moco_correlator_lane lane (
      .product_clk      (product_clk),
      .accumulate_clk   (accumulate_clk),
      .score_clk        (score_clk),
      .patch_pixel      (stage1_pixel),
      .template_pixel   (pick[l]),
      .accumulate_first (stage2_first),
      .score_load       (score_load),
      .score_next       (lane_score[l+1]),
      .score            (lane_score[l])
    );
  end

  // score read-out, in shift order, or zero scores for a band without template
  logic [7:0] read_shift;
  logic [4:0] read_count;
  logic [2:0] read_patch;
  logic       read_final;

  assign read_final = read_shift == 8'd168;
  assign finish = read_active && read_final && read_patch == 3'd6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_shift <= 8'd0;
      read_count <= 5'd0;
      read_patch <= 3'd0;
    end else if (score_load) begin
      read_active <= 1'b1;
      read_shift <= end_first_shift;
      read_count <= 5'(LANES - 1);
      read_patch <= end_patch;
    end else if (zero_start) begin
      read_active <= 1'b1;
      read_shift <= 8'd0;
      read_patch <= 3'd0;
    end else if (read_active) begin
      if (read_final) begin
        read_shift <= 8'd0;
        read_patch <= read_patch + 3'd1;
        if (template_present || read_patch == 3'd6)
          read_active <= 1'b0;
      end else begin
        read_shift <= read_shift + 8'd1;
        read_count <= read_count - 5'd1;
        if (template_present && read_count == 5'd0)
          read_active <= 1'b0;
      end
    end
  end

  assign score_valid = read_active;
  assign score = template_present ? lane_score[0] : 27'd0;
  assign score_last = read_final;
  assign score_patch = read_patch;
  assign score_band = band_index;
  assign score_frame_id = band_frame_id;
  assign score_frame_error = band_frame_error;
  assign score_packet_error = band_packet_error;

  // invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(tp_wr_valid && template_read))
        else $error("template write during a correlator read");
      assert (!(score_load && read_active))
        else $error("scores loaded during a read-out");
      assert (!finish || band_valid)
        else $error("band finished without a queued band");
    end
  end

endmodule
