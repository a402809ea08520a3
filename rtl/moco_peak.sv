// Peak unit: best shift of a patch and its parabolic refinement
//
// The 169 scores of a patch arrive in shift order. The unit keeps the best
// one with its four neighbours, taking the upper and left ones from the last
// row of 13 scores when a new best arrives and catching the right and lower
// ones as they pass. After the last score the fractions are counted in a few
// cycles, while the next patch's scores may already be arriving.

module moco_peak (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // scores
  input  logic        score_valid,
  input  logic [26:0] score,
  input  logic        score_last,
  input  logic [2:0]  score_patch,
  input  logic [2:0]  score_band,
  input  logic [1:0]  score_frame_id,
  input  logic        score_frame_error,
  input  logic        score_packet_error,

  // frame settings
  input  logic [23:0] cfg_score_threshold,

  // patch results
  output logic        patch_valid,
  output logic [6:0]  patch_dx8,
  output logic [6:0]  patch_dy8,
  output logic        patch_measured,
  output logic [2:0]  patch_column,
  output logic [2:0]  patch_band,
  output logic [1:0]  patch_frame_id,
  output logic        patch_frame_error,
  output logic        patch_packet_error
);

  // position of the arriving score
  logic [3:0] score_row;
  logic [3:0] score_column;
  logic       first;

  assign first = score_row == 4'd0 && score_column == 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_row <= 4'd0;
      score_column <= 4'd0;
    end else if (score_valid && score_last) begin
      score_row <= 4'd0;
      score_column <= 4'd0;
    end else if (score_valid && score_column == 4'd12) begin
      score_row <= score_row + 4'd1;
      score_column <= 4'd0;
    end else if (score_valid) begin
      score_column <= score_column + 4'd1;
    end
  end

  // dx^2 + dy^2 of the arriving score
  function automatic logic [5:0] square_from_center(input logic [3:0] index);
    logic [2:0] distance;
    distance = (index >= 4'd6) ? 3'(index - 4'd6) : 3'(4'd6 - index);
    return 6'(distance * distance);
  endfunction

  logic [6:0] distance;

  assign distance = {1'b0, square_from_center(score_column)} + {1'b0, square_from_center(score_row)};

  // last row of 13 scores: oldest is the upper neighbour, newest the left one
  logic [12:0][26:0] history;
  logic              history_clk;

  moco_clock_gate history_gate (
    .clk       (clk),
    .enable    (score_valid),
    .scan_en   (scan_en),
    .gated_clk (history_clk)
  );

  always_ff @(posedge history_clk) begin
    for (int i = 0; i < 12; i++)
      history[i] <= history[i+1];
    history[12] <= score;
  end

  // best score and its neighbours
  logic signed [26:0] best;
  logic [3:0]         best_row;
  logic [3:0]         best_column;
  logic [6:0]         best_distance;
  logic signed [26:0] left;
  logic signed [26:0] right;
  logic signed [26:0] up;
  logic signed [26:0] down;
  logic               better;
  logic               take;

  // Ties go to the shift nearest zero, then to the earlier one, which is kept.
  assign better = $signed(score) > best || ($signed(score) == best && distance < best_distance);
  assign take = score_valid && (first || better);

  always_ff @(posedge clk) begin
    if (take) begin
      best <= $signed(score);
      best_row <= score_row;
      best_column <= score_column;
      best_distance <= distance;
      left <= $signed(history[12]);
      up <= $signed(history[0]);
    end
    if (score_valid && !take && score_row == best_row && score_column == best_column + 4'd1)
      right <= $signed(score);
    if (score_valid && !take && score_row == best_row + 4'd1 && score_column == best_column)
      down <= $signed(score);
  end

  // band tags from the first score, threshold from the first score of band 0
  logic [2:0]         tag_column;
  logic [2:0]         tag_band;
  logic [1:0]         tag_frame_id;
  logic               tag_frame_error;
  logic               tag_packet_error;
  logic signed [23:0] threshold;

  always_ff @(posedge clk) begin
    if (score_valid && first) begin
      tag_column <= score_patch;
      tag_band <= score_band;
      tag_frame_id <= score_frame_id;
      tag_frame_error <= score_frame_error;
      tag_packet_error <= score_packet_error;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      threshold <= 24'sd0;
    else if (score_valid && first && score_patch == 3'd0 && score_band == 3'd0)
      threshold <= $signed(cfg_score_threshold);
  end

  // refinement: a = c2 - c0 and D = 2 c1 - c0 - c2 for each axis, then the
  // count of k with 8|a| >= (2k + 1) D in four steps of a running remainder
  logic                collect;
  logic [2:0]          step;
  logic signed [32:0]  x_remainder;
  logic signed [32:0]  y_remainder;
  logic signed [28:0]  x_denominator;
  logic signed [28:0]  y_denominator;
  logic                x_negative;
  logic                y_negative;
  logic [2:0]          x_count;
  logic [2:0]          y_count;
  logic [3:0]          peak_row;
  logic [3:0]          peak_column;
  logic signed [27:0]  x_difference;
  logic signed [27:0]  y_difference;

  assign x_difference = 28'(right) - 28'(left);
  assign y_difference = 28'(down) - 28'(up);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collect <= 1'b0;
      step <= 3'd0;
    end else begin
      collect <= score_valid && score_last;
      if (collect)
        step <= 3'd1;
      else if (step == 3'd6)
        step <= 3'd0;
      else if (step != 3'd0)
        step <= step + 3'd1;
    end
  end

  function automatic logic signed [32:0] remainder_step(
    input logic signed [32:0] remainder,
    input logic signed [28:0] denominator,
    input logic               negative,
    input logic               initial_step
  );
    logic signed [32:0] base;
    logic signed [32:0] operand;
    base = initial_step ? (remainder <<< 3) : remainder;
    operand = initial_step ? 33'(denominator) : (33'(denominator) <<< 1);
    return negative ? base + operand : base - operand;
  endfunction

  function automatic logic holds(input logic signed [32:0] remainder, input logic negative);
    return negative ? (remainder <= 0) : (remainder >= 0);
  endfunction

  always_ff @(posedge clk) begin
    if (collect) begin
      x_remainder <= 33'(x_difference);
      y_remainder <= 33'(y_difference);
      x_negative <= x_difference < 0;
      y_negative <= y_difference < 0;
      x_denominator <= (29'(best) <<< 1) - 29'(left) - 29'(right);
      y_denominator <= (29'(best) <<< 1) - 29'(up) - 29'(down);
      peak_row <= best_row;
      peak_column <= best_column;
    end else if (step != 3'd0) begin
      x_remainder <= remainder_step(x_remainder, x_denominator, x_negative, step == 3'd1);
      y_remainder <= remainder_step(y_remainder, y_denominator, y_negative, step == 3'd1);
    end
    if (step == 3'd1) begin
      x_count <= 3'd0;
      y_count <= 3'd0;
    end else if (step != 3'd0) begin
      x_count <= x_count + {2'd0, holds(x_remainder, x_negative)};
      y_count <= y_count + {2'd0, holds(y_remainder, y_negative)};
    end
  end

  // fraction, or none at the border or without a positive denominator
  function automatic logic signed [6:0] refined(
    input logic [3:0]         index,
    input logic signed [28:0] denominator,
    input logic               negative,
    input logic [2:0]         count
  );
    logic signed [6:0] whole;
    logic signed [6:0] fraction;
    whole = 7'({index, 3'd0}) - 7'sd48;
    if (index == 4'd0 || index == 4'd12 || denominator <= 0)
      fraction = 7'sd0;
    else if (negative)
      fraction = -$signed({4'd0, count});
    else
      fraction = $signed({4'd0, count});
    return whole + fraction;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      patch_valid <= 1'b0;
      patch_dx8 <= 7'd0;
      patch_dy8 <= 7'd0;
      patch_measured <= 1'b0;
      patch_column <= 3'd0;
      patch_band <= 3'd0;
      patch_frame_id <= 2'd0;
      patch_frame_error <= 1'b0;
      patch_packet_error <= 1'b0;
    end else begin
      patch_valid <= step == 3'd6;
      if (collect) begin
        patch_measured <= best > 27'(threshold);
        patch_column <= tag_column;
        patch_band <= tag_band;
        patch_frame_id <= tag_frame_id;
        patch_frame_error <= tag_frame_error;
        patch_packet_error <= tag_packet_error;
      end
      if (step == 3'd6) begin
        patch_dx8 <= refined(peak_column, x_denominator, x_negative, x_count);
        patch_dy8 <= refined(peak_row, y_denominator, y_negative, y_count);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(collect && step != 3'd0))
        else $error("patch scores ended during a refinement");
    end
  end

endmodule
