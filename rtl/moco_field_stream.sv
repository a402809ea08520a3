// Field stream: bilinear interpolation of the band values for every output beat.
// A row is the vertical blend R(j) = 32 V(k0, j) + ty (V(k1, j) - V(k0, j)) of
// its two bands at the seven patch centres. A sequencer reads one column of the
// slots at a time and hands out seven coefficients a row: 32 R(0) + 128, then
// the steps D(j) = R(j + 1) - R(j). Along the row, A = 32 R(j0) + tx D(j0) is
// accumulated beat by beat, 4 D a beat inside a segment and nothing at the
// edges, and F = (A + 128) >> 8 is bits 16 to 8 of the sum.
module moco_field_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // band slots
  input  logic [41:0] slot_head,
  input  logic [2:0]  slot_final,
  input  logic [5:0]  slot_frame_id,
  output logic [2:0]  slot_turn,
  output logic        band_release,

  // field to the warp
  output logic        field_valid,
  input  logic        field_ready,
  output logic [35:0] field_x,
  output logic [35:0] field_y,
  output logic [7:0]  field_row,
  output logic [5:0]  field_beat,
  output logic [1:0]  field_frame_id
);

  // sequencer position
  logic [7:0]  sequence_row;
  logic [2:0]  sequence_item;
  logic [1:0]  lower_slot;
  logic [1:0]  upper_slot;
  logic        two_bands;
  logic        band_final;
  logic        coefficient_busy;
  logic        read;
  logic        lower_final;
  logic        upper_final;
  logic [1:0]  lower_frame_id;
  logic [13:0] lower_head;
  logic [13:0] upper_head;

  // slot select, lower_slot is never 3
  always_comb begin
    case (lower_slot)
      2'd0: begin
        lower_head     = slot_head[13:0];
        upper_head     = slot_head[27:14];
        lower_final    = slot_final[0];
        upper_final    = slot_final[1];
        lower_frame_id = slot_frame_id[1:0];
      end
      2'd1: begin
        lower_head     = slot_head[27:14];
        upper_head     = slot_head[41:28];
        lower_final    = slot_final[1];
        upper_final    = slot_final[2];
        lower_frame_id = slot_frame_id[3:2];
      end
      default: begin
        lower_head     = slot_head[41:28];
        upper_head     = slot_head[13:0];
        lower_final    = slot_final[2];
        upper_final    = slot_final[0];
        lower_frame_id = slot_frame_id[5:4];
      end
    endcase
  end

  // Rows 33 to 223 between band centres blend two bands, all others one.
  assign two_bands  = sequence_row[4:0] != 5'd0 && sequence_row[7:5] != 3'd0 && sequence_row[7:5] != 3'd7;
  assign upper_slot = (lower_slot == 2'd2) ? 2'd0 : lower_slot + 2'd1;
  assign band_final = two_bands ? upper_final : lower_final;
  assign read       = !coefficient_busy && (sequence_item != 3'd0 || band_final);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_row  <= 8'd0;
      sequence_item <= 3'd0;
      lower_slot    <= 2'd0;
    end else if (read) begin
      if (sequence_item == 3'd6) begin
        sequence_item <= 3'd0;
        sequence_row  <= sequence_row + 8'd1;
        // the last row of band k0, 32 k0 + 63, or the frame's last
        if (sequence_row[4:0] == 5'd31 && sequence_row[7:5] != 3'd0) begin
          lower_slot <= upper_slot;
        end
      end else begin
        sequence_item <= sequence_item + 3'd1;
      end
    end
  end

  for (genvar s = 0; s < 3; s++) begin : g_turn
    assign slot_turn[s] = read && (lower_slot == 2'(s) || (two_bands && upper_slot == 2'(s)));
  end

  // column read
  logic signed [6:0] lower_x;
  logic signed [6:0] lower_y;
  logic signed [6:0] upper_x;
  logic signed [6:0] upper_y;
  logic signed [7:0] vertical_x;
  logic signed [7:0] vertical_y;

  assign lower_x    = lower_head[6:0];
  assign lower_y    = lower_head[13:7];
  assign upper_x    = upper_head[6:0];
  assign upper_y    = upper_head[13:7];
  assign vertical_x = two_bands ? 8'(upper_x) - 8'(lower_x) : 8'sd0;
  assign vertical_y = two_bands ? 8'(upper_y) - 8'(lower_y) : 8'sd0;

  // coefficient pipeline
  logic              read_valid;
  logic              read_first;
  logic [1:0]        read_frame_id;
  logic [4:0]        read_weight;
  logic signed [6:0] read_x;
  logic signed [6:0] read_y;
  logic signed [5:0] read_vertical_x;
  logic signed [5:0] read_vertical_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      // Bands of one frame differ by at most 16 in a column, and columns of
      // one band by at most 16, which sets the widths of the blend.
      assert (!read || (vertical_x >= -8'sd16 && vertical_x <= 8'sd16))
        else $error("moco_field_stream: vertical step of dx above 16");
      assert (!read || (vertical_y >= -8'sd16 && vertical_y <= 8'sd16))
        else $error("moco_field_stream: vertical step of dy above 16");
      read_valid <= read;
    end
  end

  // The data stages run freely, since a single coefficient is in flight.
  always_ff @(posedge clk) begin
    read_first      <= sequence_item == 3'd0;
    read_frame_id   <= lower_frame_id;
    read_weight     <= sequence_row[4:0];
    read_x          <= lower_x;
    read_y          <= lower_y;
    read_vertical_x <= 6'(vertical_x);
    read_vertical_y <= 6'(vertical_y);
  end

  logic               product_valid;
  logic               product_first;
  logic [1:0]         product_frame_id;
  logic signed [6:0]  product_lower_x;
  logic signed [6:0]  product_lower_y;
  logic signed [10:0] product_x;
  logic signed [10:0] product_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_first    <= read_first;
    product_frame_id <= read_frame_id;
    product_lower_x  <= read_x;
    product_lower_y  <= read_y;
    product_x        <= $signed({1'b0, read_weight}) * read_vertical_x;
    product_y        <= $signed({1'b0, read_weight}) * read_vertical_y;
  end

  logic               blend_valid;
  logic               blend_first;
  logic [1:0]         blend_frame_id;
  logic signed [11:0] blend_x;
  logic signed [11:0] blend_y;
  logic signed [11:0] previous_blend_x;
  logic signed [11:0] previous_blend_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blend_valid <= 1'b0;
    end else begin
      blend_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    blend_first    <= product_first;
    blend_frame_id <= product_frame_id;
    blend_x        <= (12'(product_lower_x) <<< 5) + 12'(product_x);
    blend_y        <= (12'(product_lower_y) <<< 5) + 12'(product_y);
  end

  // coefficient register
  logic               coefficient_valid;
  logic               coefficient_taken;
  logic [1:0]         coefficient_frame_id;
  logic signed [16:0] coefficient_x;
  logic signed [16:0] coefficient_y;
  logic signed [12:0] step_x;
  logic signed [12:0] step_y;
  logic               coefficient_clk;

  assign step_x = 13'(blend_x) - 13'(previous_blend_x);
  assign step_y = 13'(blend_y) - 13'(previous_blend_y);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient_valid <= 1'b0;
    end else if (blend_valid) begin
      assert (blend_first || (step_x >= -13'sd512 && step_x <= 13'sd512))
        else $error("moco_field_stream: horizontal step of dx above 512");
      assert (blend_first || (step_y >= -13'sd512 && step_y <= 13'sd512))
        else $error("moco_field_stream: horizontal step of dy above 512");
      coefficient_valid <= 1'b1;
    end else if (coefficient_taken) begin
      coefficient_valid <= 1'b0;
    end
  end

  moco_clock_gate u_coefficient_gate (
    .clk       (clk),
    .enable    (blend_valid),
    .scan_en   (scan_en),
    .gated_clk (coefficient_clk)
  );

  always_ff @(posedge coefficient_clk) begin
    previous_blend_x     <= blend_x;
    previous_blend_y     <= blend_y;
    coefficient_frame_id <= blend_frame_id;
    coefficient_x        <= blend_first ? (17'(blend_x) <<< 5) + 17'sd128 : 17'(step_x);
    coefficient_y        <= blend_first ? (17'(blend_y) <<< 5) + 17'sd128 : 17'(step_y);
  end

  assign coefficient_busy = read_valid || product_valid || blend_valid || coefficient_valid;

  // beat issue
  logic [7:0] issue_row;
  logic [5:0] issue_beat;
  logic       needs_coefficient;
  logic       output_advance;
  logic       accumulate_advance;
  logic       issue;

  logic               accumulate_valid;
  logic [7:0]         accumulate_row;
  logic [5:0]         accumulate_beat;
  logic [1:0]         accumulate_frame_id;
  logic signed [16:0] base_x;
  logic signed [16:0] base_y;
  logic signed [10:0] slope_x;
  logic signed [10:0] slope_y;
  logic signed [11:0] slope3_x;
  logic signed [11:0] slope3_y;
  logic               accumulate_clk;
  logic               output_clk;

  // beat 0 takes 32 R(0) + 128, beats 8 to 48 in steps of 8 take D(0) to D(5)
  assign needs_coefficient  = issue_beat[2:0] == 3'd0 && issue_beat[5:3] != 3'd7;
  assign output_advance     = !field_valid || field_ready;
  assign accumulate_advance = !accumulate_valid || output_advance;
  assign issue              = accumulate_advance && (!needs_coefficient || coefficient_valid);
  assign coefficient_taken  = issue && needs_coefficient;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_row  <= 8'd0;
      issue_beat <= 6'd0;
    end else if (issue) begin
      issue_beat <= issue_beat + 6'd1;
      if (issue_beat == 6'd63) begin
        issue_row <= issue_row + 8'd1;
      end
    end
  end

  // accumulation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_valid <= 1'b0;
    end else if (accumulate_advance) begin
      accumulate_valid <= issue;
    end
  end

  moco_clock_gate u_accumulate_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    accumulate_row  <= issue_row;
    accumulate_beat <= issue_beat;
    if (issue_beat == 6'd0) begin
      accumulate_frame_id <= coefficient_frame_id;
      base_x              <= coefficient_x;
      base_y              <= coefficient_y;
    end else begin
      base_x <= base_x + (17'(slope_x) <<< 2);
      base_y <= base_y + (17'(slope_y) <<< 2);
    end
    if (needs_coefficient && issue_beat != 6'd0) begin
      slope_x  <= 11'(coefficient_x);
      slope_y  <= 11'(coefficient_y);
      slope3_x <= 12'(coefficient_x) + (12'(coefficient_x) <<< 1);
      slope3_y <= 12'(coefficient_y) + (12'(coefficient_y) <<< 1);
    end else if (issue_beat == 6'd0 || issue_beat == 6'd56) begin
      slope_x  <= 11'sd0;
      slope_y  <= 11'sd0;
      slope3_x <= 12'sd0;
      slope3_y <= 12'sd0;
    end
  end

  // pixels of the beat, F = A >> 8 with the rounding already in A
  logic signed [8:0] pixel1_x;
  logic signed [8:0] pixel2_x;
  logic signed [8:0] pixel3_x;
  logic signed [8:0] pixel1_y;
  logic signed [8:0] pixel2_y;
  logic signed [8:0] pixel3_y;

  assign pixel1_x = 9'((base_x + 17'(slope_x)) >>> 8);
  assign pixel2_x = 9'((base_x + (17'(slope_x) <<< 1)) >>> 8);
  assign pixel3_x = 9'((base_x + 17'(slope3_x)) >>> 8);
  assign pixel1_y = 9'((base_y + 17'(slope_y)) >>> 8);
  assign pixel2_y = 9'((base_y + (17'(slope_y) <<< 1)) >>> 8);
  assign pixel3_y = 9'((base_y + 17'(slope3_y)) >>> 8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_valid <= 1'b0;
    end else if (output_advance) begin
      field_valid <= accumulate_valid;
    end
  end

  moco_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_advance && accumulate_valid),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    field_x        <= {pixel3_x, pixel2_x, pixel1_x, base_x[16:8]};
    field_y        <= {pixel3_y, pixel2_y, pixel1_y, base_y[16:8]};
    field_row      <= accumulate_row;
    field_beat     <= accumulate_beat;
    field_frame_id <= accumulate_frame_id;
  end

  // A band's slot is released after the last beat of its last row,
  // 32 k + 63 for band k, or 255 for band 6.
  assign band_release = field_valid && field_ready && field_beat == 6'd63
                        && field_row[4:0] == 5'd31 && field_row[7:5] != 3'd0;

endmodule
