// 2x2 binning, band-buffer writes, patch means and short-frame completion.
// The pair sums of every beat enter a 128-stage shift line, so stage 63
// holds the same beat of the row before, and the two rows behind the
// current one survive a partial row that an early pix_sof cuts off. A
// completion first rotates the line until row L fills the front half, then
// circulates that half once per missing binned row, feeding the same
// pipeline as real odd rows. Segment sums of 16 binned columns are added to
// the half-band sums only when a binned row is complete, and each band's
// seven means are formed from the last two half-bands.
module moco_binning (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // beat stream
  input  logic                wr_valid,
  input  logic [7:0]          wr_row,
  input  logic [5:0]          wr_beat,
  input  logic [31:0]         wr_data,
  input  logic [1:0]          bin_frame_id,

  // short-frame completion
  input  logic                complete_valid,
  input  logic [7:0]          complete_last_row,
  output logic                complete_busy,

  // error events
  input  logic                frame_error,
  input  logic                packet_error,

  // band-buffer admission
  input  logic [8:0]          corr_next_binned_row,

  // band-buffer writes
  output logic                bb_wr_valid,
  output logic [5:0]          bb_wr_row,
  output logic [3:0]          bb_wr_word,
  output logic [63:0]         bb_wr_data,

  // ready bands
  output logic                band_valid,
  output logic [1:0]          band_frame_id,
  output logic [2:0]          band_index,
  output logic [6:0][7:0]     band_means,
  output logic                band_frame_error,
  output logic                band_packet_error,
  input  logic                band_pop
);

  typedef enum logic [1:0] {
    GEN_IDLE,
    GEN_ALIGN,
    GEN_WAIT,
    GEN_ROW
  } gen_t;

  // completion generator
  gen_t        gen_state;
  logic [6:0]  gen_row;
  logic [5:0]  gen_beat;
  logic [6:0]  align_count;
  logic [5:0]  partial_beats;
  logic [1:0]  row_frame;
  logic        gen_admit;
  logic [8:0]  gen_index;
  logic [8:0]  gen_margin;

  assign gen_index  = {row_frame, gen_row} - 9'd64;
  assign gen_margin = corr_next_binned_row - gen_index;
  assign gen_admit  = !gen_margin[8] && gen_margin != 9'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gen_state     <= GEN_IDLE;
      gen_row       <= 7'd0;
      gen_beat      <= 6'd0;
      align_count   <= 7'd0;
      complete_busy <= 1'b0;
    end else begin
      case (gen_state)
        GEN_IDLE: begin
          if (complete_valid) begin
            complete_busy <= 1'b1;
            gen_row       <= 7'(({1'b0, complete_last_row} + 9'd1) >> 1);
            align_count   <= 7'd0 - {1'b0, partial_beats};
            gen_state     <= (partial_beats == 6'd0) ? GEN_WAIT : GEN_ALIGN;
          end
        end

        GEN_ALIGN: begin
          align_count <= align_count - 7'd1;
          if (align_count == 7'd1) begin
            gen_state <= GEN_WAIT;
          end
        end

        GEN_WAIT: begin
          gen_beat <= 6'd0;
          if (gen_admit) begin
            gen_state <= GEN_ROW;
          end
        end

        default: begin
          gen_beat <= gen_beat + 6'd1;
          if (gen_beat == 6'd63) begin
            gen_row <= gen_row + 7'd1;
            if (gen_row == 7'd127) begin
              complete_busy <= 1'b0;
              gen_state     <= GEN_IDLE;
            end else begin
              gen_state <= GEN_WAIT;
            end
          end
        end
      endcase
    end
  end

  // row context of the real beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_beats <= 6'd0;
      row_frame     <= 2'd0;
    end else if (wr_valid) begin
      partial_beats <= wr_beat + 6'd1;
      row_frame     <= bin_frame_id;
    end
  end

  // pair-sum line
  // Every stage shifts on the gated clock, so the line costs no read
  // multiplexer. Stage 63 is the same beat one row back.
  logic              line_shift;
  logic              line_clk;
  logic [17:0]       pair_sums;
  logic [17:0]       line_in;
  logic [127:0][17:0] line;

  assign pair_sums  = {{1'b0, wr_data[31:24]} + {1'b0, wr_data[23:16]},
                       {1'b0, wr_data[15:8]} + {1'b0, wr_data[7:0]}};
  assign line_shift = wr_valid || gen_state == GEN_ALIGN || gen_state == GEN_ROW;

  always_comb begin
    if (wr_valid) begin
      line_in = pair_sums;
    end else if (gen_state == GEN_ALIGN) begin
      line_in = line[127];
    end else begin
      line_in = line[63];
    end
  end

  moco_clock_gate u_line_gate (
    .clk       (clk),
    .enable    (line_shift),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line <= {line[126:0], line_in};
  end

  // stage 1: pair sums of the two rows
  logic        s0_valid;
  logic [6:0]  s0_row;
  logic [5:0]  s0_beat;
  logic        s0_band_end;
  logic        s1_valid;
  logic [17:0] s1_upper;
  logic [17:0] s1_lower;
  logic [5:0]  s1_beat;
  logic [6:0]  s1_row;
  logic [1:0]  s1_frame;

  assign s0_valid    = (wr_valid && wr_row[0]) || gen_state == GEN_ROW;
  assign s0_row      = wr_valid ? wr_row[7:1] : gen_row;
  assign s0_beat     = wr_valid ? wr_beat : gen_beat;
  assign s0_band_end = s0_valid && s0_beat == 6'd63 && s0_row[3:0] == 4'd15 && s0_row[6:4] != 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s0_valid) begin
      s1_upper <= line[63];
      s1_lower <= wr_valid ? pair_sums : line[63];
      s1_beat  <= s0_beat;
      s1_row   <= s0_row;
      s1_frame <= wr_valid ? bin_frame_id : row_frame;
    end
  end

  // error flags, cut at the last beat of each band
  logic pending_frame_error;
  logic pending_packet_error;
  logic band_end_frame_error;
  logic band_end_packet_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_frame_error   <= 1'b0;
      pending_packet_error  <= 1'b0;
      band_end_frame_error  <= 1'b0;
      band_end_packet_error <= 1'b0;
    end else if (s0_band_end) begin
      pending_frame_error   <= 1'b0;
      pending_packet_error  <= 1'b0;
      band_end_frame_error  <= pending_frame_error || frame_error;
      band_end_packet_error <= pending_packet_error || packet_error;
    end else begin
      pending_frame_error   <= pending_frame_error || frame_error;
      pending_packet_error  <= pending_packet_error || packet_error;
    end
  end

  // stage 2: rounded averages
  logic [7:0]  average_low;
  logic [7:0]  average_high;
  logic        s2_valid;
  logic [15:0] s2_pixels;
  logic [5:0]  s2_beat;
  logic [6:0]  s2_row;
  logic [1:0]  s2_frame;

  assign average_low  = 8'(({1'b0, s1_upper[8:0]} + {1'b0, s1_lower[8:0]} + 10'd2) >> 2);
  assign average_high = 8'(({1'b0, s1_upper[17:9]} + {1'b0, s1_lower[17:9]} + 10'd2) >> 2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_pixels <= {average_high, average_low};
      s2_beat   <= s1_beat;
      s2_row    <= s1_row;
      s2_frame  <= s1_frame;
    end
  end

  // stage 3: band-buffer words and segment sums
  logic [47:0]      word_low;
  logic [11:0]      segment_acc;
  logic [11:0]      segment_sum;
  logic [7:0][11:0] row_segments;
  logic             row_end;

  assign segment_sum = ((s2_beat[2:0] == 3'd0) ? 12'd0 : segment_acc)
                       + {4'd0, s2_pixels[7:0]} + {4'd0, s2_pixels[15:8]};
  assign row_end     = s2_valid && s2_beat == 6'd63;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bb_wr_valid <= 1'b0;
      bb_wr_row   <= 6'd0;
      bb_wr_word  <= 4'd0;
    end else begin
      bb_wr_valid <= s2_valid && s2_beat[1:0] == 2'd3;
      if (s2_valid && s2_beat[1:0] == 2'd3) begin
        bb_wr_row  <= s2_row[5:0];
        bb_wr_word <= s2_beat[5:2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      word_low    <= {s2_pixels, word_low[47:16]};
      segment_acc <= segment_sum;
    end
    if (s2_valid && s2_beat[1:0] == 2'd3) begin
      bb_wr_data <= {s2_pixels, word_low};
    end
  end

  // row-end sequencer
  // After each complete binned row the eight segment sums are added to the
  // half-band sums, one a step, rotating all three registers. At the end of
  // a half-band the sums move to the previous half-band instead, and each
  // column pair of the two half-bands goes to the mean stage.
  logic              seq_active;
  logic [2:0]        seq_step;
  logic              seq_half_end;
  logic              seq_band;
  logic [2:0]        seq_index;
  logic [1:0]        seq_frame;
  logic [7:0][15:0]  current_sums;
  logic [7:0][15:0]  previous_sums;
  logic [15:0]       added_sum;

  assign added_sum = current_sums[0] + {4'd0, row_segments[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_active   <= 1'b0;
      seq_step     <= 3'd0;
      seq_half_end <= 1'b0;
      seq_band     <= 1'b0;
      seq_index    <= 3'd0;
      seq_frame    <= 2'd0;
      current_sums <= '0;
    end else begin
      if (row_end) begin
        seq_active   <= 1'b1;
        seq_step     <= 3'd0;
        seq_half_end <= s2_row[3:0] == 4'd15;
        seq_band     <= s2_row[3:0] == 4'd15 && s2_row[6:4] != 3'd0;
        seq_index    <= s2_row[6:4] - 3'd1;
        seq_frame    <= s2_frame;
      end else if (seq_active) begin
        seq_step <= seq_step + 3'd1;
        if (seq_step == 3'd7) begin
          seq_active <= 1'b0;
        end
      end
      if (seq_active) begin
        current_sums <= {seq_half_end ? 16'd0 : added_sum, current_sums[7:1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid && s2_beat[2:0] == 3'd7) begin
      row_segments <= {segment_sum, row_segments[7:1]};
    end else if (seq_active) begin
      row_segments <= {row_segments[0], row_segments[7:1]};
    end
    if (seq_active && seq_half_end) begin
      previous_sums <= {added_sum, previous_sums[7:1]};
    end
  end

  // mean stage: m = (S + 512) >> 10 over two column segments of two half-bands
  logic        column_valid;
  logic [2:0]  column_index;
  logic [16:0] column_sum;
  logic [16:0] column_sum_left;
  logic [7:0]  patch_mean;
  logic [6:0][7:0] means;
  logic        push;

  assign patch_mean = 8'(({1'b0, column_sum_left} + {1'b0, column_sum} + 18'd512) >> 10);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_valid <= 1'b0;
      column_index <= 3'd0;
      push         <= 1'b0;
    end else begin
      column_valid <= seq_active && seq_band;
      column_index <= seq_step;
      push         <= column_valid && column_index == 3'd7;
    end
  end

  always_ff @(posedge clk) begin
    if (seq_active && seq_band) begin
      column_sum <= {1'b0, previous_sums[0]} + {1'b0, added_sum};
    end
    if (column_valid) begin
      column_sum_left <= column_sum;
    end
    if (column_valid && column_index != 3'd0) begin
      means <= {patch_mean, means[6:1]};
    end
  end

  // ready-band queue
  logic [2:0][1:0]      queue_frame;
  logic [2:0][2:0]      queue_index;
  logic [2:0][6:0][7:0] queue_means;
  logic [2:0]           queue_frame_error;
  logic [2:0]           queue_packet_error;
  logic [1:0]           queue_write;
  logic [1:0]           queue_read;
  logic [1:0]           queue_count;
  logic                 pop;

  assign pop = band_pop && band_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write        <= 2'd0;
      queue_read         <= 2'd0;
      queue_count        <= 2'd0;
      queue_frame        <= '0;
      queue_index        <= '0;
      queue_frame_error  <= '0;
      queue_packet_error <= '0;
    end else begin
      if (push) begin
        queue_frame[queue_write]        <= seq_frame;
        queue_index[queue_write]        <= seq_index;
        queue_frame_error[queue_write]  <= band_end_frame_error;
        queue_packet_error[queue_write] <= band_end_packet_error;
        queue_write <= (queue_write == 2'd2) ? 2'd0 : queue_write + 2'd1;
      end
      if (pop) begin
        queue_read <= (queue_read == 2'd2) ? 2'd0 : queue_read + 2'd1;
      end
      queue_count <= queue_count + {1'b0, push} - {1'b0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_means[queue_write] <= means;
    end
  end

  // head of the queue
  logic [1:0] head;
  assign head = (queue_read == 2'd2) ? 2'd2 : {1'b0, queue_read[0]};

  assign band_valid        = queue_count != 2'd0;
  assign band_frame_id     = queue_frame[head];
  assign band_index        = queue_index[head];
  assign band_means        = queue_means[head];
  assign band_frame_error  = queue_frame_error[head];
  assign band_packet_error = queue_packet_error[head];

  // invariants
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (!rst_n) !(push && queue_count == 2'd3 && !pop))
    else $error("moco_binning: ready-band queue overflow");
  assert property (@(posedge clk) disable iff (!rst_n) !(s2_valid && s2_beat[2:0] == 3'd7 && seq_active))
    else $error("moco_binning: segment sum collides with the row-end sequencer");
  assert property (@(posedge clk) disable iff (!rst_n) !(row_end && seq_active))
    else $error("moco_binning: row end while the sequencer runs");
  assert property (@(posedge clk) disable iff (!rst_n) !(complete_valid && (gen_state != GEN_IDLE || wr_valid)))
    else $error("moco_binning: completion request while busy");
  assert property (@(posedge clk) disable iff (!rst_n) !(wr_valid && gen_state != GEN_IDLE))
    else $error("moco_binning: pixel beat during completion");
  // verilator lint_on SYNCASYNCNET

endmodule
