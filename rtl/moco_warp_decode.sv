// Field beat register and source decode of the warp
//
// The field register takes one beat of the field stream, and holds the first
// beat of an output row until its source rows are available. The next stage
// holds each pixel's clamped source rows and columns, from which the beat's
// base row, base word, the rows and words it needs, and the tap offsets used
// by the gather are formed for the look-ahead.
module moco_warp_decode (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        field_valid,
  output logic        field_ready,
  input  logic [35:0] field_x,
  input  logic [35:0] field_y,
  input  logic [7:0]  field_row,
  input  logic [5:0]  field_beat,
  input  logic [1:0]  field_frame_id,

  output logic [1:0]  head_frame,
  output logic [7:0]  head_row,
  input  logic        head_available,
  input  logic [7:0]  head_last_row,

  output logic        entry_valid,
  input  logic        entry_take,
  output logic [1:0]  entry_frame,
  output logic [7:0]  entry_base_row,
  output logic [4:0]  entry_base_word,
  output logic [5:0]  entry_need,
  output logic [2:0]  entry_column,
  output logic [44:0] entry_taps
);

  function automatic logic [7:0] clamp_pixel(input logic signed [9:0] value);
    if (value < 10'sd0) begin
      return 8'd0;
    end
    if (value > 10'sd255) begin
      return 8'd255;
    end
    return value[7:0];
  endfunction

  // field register
  logic        head_valid;
  logic [35:0] head_x;
  logic [35:0] head_y;
  logic [5:0]  head_beat;
  logic        head_row_start;
  logic        head_move;

  assign head_row_start = (head_beat == 6'd0);
  assign head_move = head_valid && (!entry_valid || entry_take) && (head_available || !head_row_start);
  assign field_ready = !head_valid || head_move;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (field_ready) begin
      head_valid <= field_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (field_valid && field_ready) begin
      head_x <= field_x;
      head_y <= field_y;
      head_row <= field_row;
      head_beat <= field_beat;
      head_frame <= field_frame_id;
    end
  end

  // Source row and column of each pixel, with the weights. Where both taps of
  // an axis fall on one pixel (at a clamp) the weight is taken as zero, which
  // gives the same sum, so the second tap is always the next row or column.
  logic [3:0][7:0] top;
  logic [3:0][7:0] left;
  logic [3:0][3:0] weight_x;
  logic [3:0][3:0] weight_y;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic signed [13:0] sample_x;
      logic signed [13:0] sample_y;
      logic signed [9:0]  column;
      logic signed [9:0]  row;
      logic [7:0]         upper;
      sample_x = $signed({2'b00, head_beat, 2'(i), 4'b0000}) + 14'(signed'(head_x[9*i +: 9]));
      sample_y = $signed({2'b00, head_row, 4'b0000}) + 14'(signed'(head_y[9*i +: 9]));
      column = sample_x[13:4];
      row = sample_y[13:4];
      left[i] = clamp_pixel(column);
      upper = clamp_pixel(row);
      top[i] = (upper > head_last_row) ? head_last_row : upper;
      weight_x[i] = ((column >= 10'sd0) && (column < 10'sd255)) ? sample_x[3:0] : 4'd0;
      weight_y[i] = ((row >= 10'sd0) && (row < $signed({2'b00, head_last_row}))) ? sample_y[3:0] : 4'd0;
    end
  end

  // source stage
  logic [3:0][7:0] source_top;
  logic [3:0][7:0] source_left;
  logic [3:0][3:0] source_weight_x;
  logic [3:0][3:0] source_weight_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else if (!entry_valid || entry_take) begin
      entry_valid <= head_move;
    end
  end

  always_ff @(posedge clk) begin
    if (head_move) begin
      source_top <= top;
      source_left <= left;
      source_weight_x <= weight_x;
      source_weight_y <= weight_y;
      entry_frame <= head_frame;
    end
  end

  // base row and word, needs and tap offsets
  logic [7:0] upper_pair;
  logic [7:0] lower_pair;

  assign upper_pair = (source_top[1] < source_top[0]) ? source_top[1] : source_top[0];
  assign lower_pair = (source_top[3] < source_top[2]) ? source_top[3] : source_top[2];
  assign entry_base_row = (lower_pair < upper_pair) ? lower_pair : upper_pair;
  assign entry_base_word = source_left[0][7:3];
  assign entry_column = source_left[0][2:0];

  logic [3:0][7:0] top_offset;
  logic [3:0][7:0] bottom_offset;
  logic [3:0][7:0] left_offset;
  logic [3:0][7:0] right_offset;

  always_comb begin
    entry_need = 6'd0;
    for (int i = 0; i < 4; i++) begin
      logic [2:0] rows;
      logic [1:0] words;
      logic [7:0] right;
      logic       left_next;
      logic       right_next;
      right = source_left[i] + 8'(source_weight_x[i] != 4'd0);
      top_offset[i] = source_top[i] - entry_base_row;
      bottom_offset[i] = top_offset[i] + 8'(source_weight_y[i] != 4'd0);
      left_offset[i] = source_left[i] - source_left[0];
      right_offset[i] = right - source_left[0];
      for (int j = 0; j < 3; j++) begin
        rows[j] = (top_offset[i] == 8'(j)) || (bottom_offset[i] == 8'(j));
      end
      left_next = (source_left[i][7:3] != entry_base_word);
      right_next = (right[7:3] != entry_base_word);
      words = {left_next || right_next, !left_next || !right_next};
      for (int j = 0; j < 3; j++) begin
        entry_need[2*j +: 2] = entry_need[2*j +: 2] | (rows[j] ? words : 2'b00);
      end
    end
  end

  // taps: pixel 0 starts the beat's columns, so it has no column offset
  assign entry_taps = {top_offset[3][0], left_offset[3][2:0], source_weight_x[3], source_weight_y[3],
                       top_offset[2][0], left_offset[2][2:0], source_weight_x[2], source_weight_y[2],
                       top_offset[1][0], left_offset[1][2:0], source_weight_x[1], source_weight_y[1],
                       top_offset[0][0], source_weight_x[0], source_weight_y[0]};

  // a beat spans at most three rows and six columns at the specification's gradient limit
  logic span_fits;

  always_comb begin
    span_fits = 1'b1;
    for (int i = 0; i < 4; i++) begin
      span_fits = span_fits && (top_offset[i] <= 8'd1) && (bottom_offset[i] <= 8'd2);
      span_fits = span_fits && (left_offset[i] <= 8'd4) && (right_offset[i] <= 8'd5);
    end
  end

  assert property (@(posedge clk) entry_valid |-> span_fits);

endmodule
