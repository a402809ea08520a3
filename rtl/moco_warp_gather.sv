// Row windows and byte gather of the warp
//
// Every macro output is captured in a register, and a fetched word moves from
// there into its place in the row windows: window r mod 4, place w mod 3 for
// word w of row r. For a beat, each window first gives the six bytes from the
// beat's first source column on, and the beat's three rows are then taken
// from those, so that the wide selects work on six bytes a window. Each pixel
// picks its upper and lower row and its byte pair from them.
module moco_warp_gather (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [3:0][63:0]     rb_dout,
  input  logic [3:0]           landing_valid,
  input  logic [3:0]           landing_high,
  input  logic [3:0][1:0]      landing_position,

  input  logic                 beat_valid,
  input  logic [1:0]           beat_base,
  input  logic [1:0]           beat_place,
  input  logic [2:0]           beat_column,
  input  logic [44:0]          beat_taps,

  output logic                 gathered_valid,
  output logic [3:0][3:0][7:0] gathered_taps,
  output logic [3:0][3:0]      gathered_weight_x,
  output logic [3:0][3:0]      gathered_weight_y
);

  // fetched words: access and capture stages
  logic [3:0]        access_valid;
  logic [3:0]        access_high;
  logic [3:0][1:0]   access_position;
  logic [3:0]        capture_valid;
  logic [3:0]        capture_high;
  logic [3:0][1:0]   capture_position;
  logic [3:0][63:0]  capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 4'd0;
      capture_valid <= 4'd0;
    end else begin
      access_valid <= landing_valid;
      capture_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_high <= landing_high;
    access_position <= landing_position;
    capture_high <= access_high;
    capture_position <= access_position;
    capture <= rb_dout;
  end

  // row windows; window q takes the two banks whose row parity is q[0]
  logic [3:0][2:0][63:0] window;

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      for (int p = 0; p < 3; p++) begin
        for (int side = 0; side < 2; side++) begin
          if (capture_valid[2 * (q % 2) + side] && (capture_high[2 * (q % 2) + side] == 1'(q / 2))
              && (capture_position[2 * (q % 2) + side] == 2'(p))) begin
            window[q][p] <= capture[2 * (q % 2) + side];
          end
        end
      end
    end
  end

  // beat through the access and capture stages
  logic        access_beat_valid;
  logic [1:0]  access_base;
  logic [1:0]  access_place;
  logic [2:0]  access_column;
  logic [44:0] access_taps;
  logic        capture_beat_valid;
  logic [1:0]  capture_base;
  logic [1:0]  capture_place;
  logic [2:0]  capture_column;
  logic [44:0] capture_taps;
  logic        select_valid;
  logic [1:0]  select_base;
  logic [1:0]  select_place;
  logic [2:0]  select_column;
  logic [44:0] select_taps;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_beat_valid <= 1'b0;
      capture_beat_valid <= 1'b0;
      select_valid <= 1'b0;
    end else begin
      access_beat_valid <= beat_valid;
      capture_beat_valid <= access_beat_valid;
      select_valid <= capture_beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_base <= beat_base;
    access_place <= beat_place;
    access_column <= beat_column;
    access_taps <= beat_taps;
    capture_base <= access_base;
    capture_place <= access_place;
    capture_column <= access_column;
    capture_taps <= access_taps;
    select_base <= capture_base;
    select_place <= capture_place;
    select_column <= capture_column;
    select_taps <= capture_taps;
  end

  // six bytes of each window from the beat's first source column on
  function automatic logic [63:0] word_at(input logic [2:0][63:0] words, input logic [1:0] place);
    case (place)
      2'd0: return words[0];
      2'd1: return words[1];
      default: return words[2];
    endcase
  endfunction

  logic [1:0]           next_place;
  logic [3:0][5:0][7:0] turned;

  assign next_place = (select_place == 2'd2) ? 2'd0 : select_place + 2'd1;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      logic [15:0][7:0] pair;
      pair = {word_at(window[q], next_place), word_at(window[q], select_place)};
      for (int k = 0; k < 6; k++) begin
        turned[q][k] = pair[4'(select_column) + 4'(k)];
      end
    end
  end

  // the beat's three rows
  logic [2:0][5:0][7:0] rows;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      rows[j] = turned[select_base + 2'(j)];
    end
  end

  // Four taps of each pixel. A zero weight marks a second tap on the same
  // pixel, so the upper row and the left byte are taken again.
  function automatic logic [1:0][7:0] pair_at(input logic [5:0][7:0] bytes, input logic [2:0] column);
    case (column)
      3'd0: return bytes[1:0];
      3'd1: return bytes[2:1];
      3'd2: return bytes[3:2];
      3'd3: return bytes[4:3];
      default: return bytes[5:4];
    endcase
  endfunction

  logic [3:0]           top;
  logic [3:0][2:0]      left;
  logic [3:0][3:0]      weight_x;
  logic [3:0][3:0]      weight_y;
  logic [3:0][3:0][7:0] taps;

  always_comb begin
    {top[3], left[3], weight_x[3], weight_y[3], top[2], left[2], weight_x[2], weight_y[2],
     top[1], left[1], weight_x[1], weight_y[1], top[0], weight_x[0], weight_y[0]} = select_taps;
    left[0] = 3'd0;
    for (int i = 0; i < 4; i++) begin
      logic [5:0][7:0] upper;
      logic [5:0][7:0] lower;
      logic [1:0][7:0] upper_pair;
      logic [1:0][7:0] lower_pair;
      logic            right;
      upper = top[i] ? rows[1] : rows[0];
      if (weight_y[i] == 4'd0) begin
        lower = upper;
      end else begin
        lower = top[i] ? rows[2] : rows[1];
      end
      upper_pair = pair_at(upper, left[i]);
      lower_pair = pair_at(lower, left[i]);
      right = (weight_x[i] != 4'd0);
      taps[i][0] = upper_pair[0];
      taps[i][1] = upper_pair[right];
      taps[i][2] = lower_pair[0];
      taps[i][3] = lower_pair[right];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gathered_valid <= 1'b0;
    end else begin
      gathered_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    gathered_taps <= taps;
    gathered_weight_x <= weight_x;
    gathered_weight_y <= weight_y;
  end

endmodule
