// Row windows and byte gather of the warp
//
// Every macro output is captured in a register, and a fetched word moves from
// there into its place in the row windows: window r mod 4, place w mod 3 for
// word w of row r. A beat reads its three rows from the windows, turns each so
// that its first source column comes first, and picks the four taps of each
// pixel from the turned rows.
module moco_warp_gather (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0][63:0] rb_dout,
  input  logic [3:0]       landing_valid,
  input  logic [3:0]       landing_high,
  input  logic [3:0][1:0]  landing_position,

  input  logic             beat_valid,
  input  logic             beat_sof,
  input  logic             beat_eol,
  input  logic [1:0]       beat_base,
  input  logic [4:0]       beat_shift,
  input  logic [67:0]      beat_taps,

  output logic             gathered_valid,
  output logic             gathered_sof,
  output logic             gathered_eol,
  output logic [3:0][3:0][7:0] gathered_taps,
  output logic [3:0][3:0]  gathered_weight_x,
  output logic [3:0][3:0]  gathered_weight_y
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
  logic        access_sof;
  logic        access_eol;
  logic [1:0]  access_base;
  logic [4:0]  access_shift;
  logic [67:0] access_taps;
  logic        capture_beat_valid;
  logic        capture_sof;
  logic        capture_eol;
  logic [1:0]  capture_base;
  logic [4:0]  capture_shift;
  logic [67:0] capture_taps;
  logic        select_valid;
  logic        select_sof;
  logic        select_eol;
  logic [1:0]  select_base;
  logic [4:0]  select_shift;
  logic [67:0] select_taps;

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
    access_sof <= beat_sof;
    access_eol <= beat_eol;
    access_base <= beat_base;
    access_shift <= beat_shift;
    access_taps <= beat_taps;
    capture_sof <= access_sof;
    capture_eol <= access_eol;
    capture_base <= access_base;
    capture_shift <= access_shift;
    capture_taps <= access_taps;
    select_sof <= capture_sof;
    select_eol <= capture_eol;
    select_base <= capture_base;
    select_shift <= capture_shift;
    select_taps <= capture_taps;
  end

  // the beat's three rows, from its first source column on
  function automatic logic [63:0] word_at(input logic [2:0][63:0] words, input logic [1:0] place);
    case (place)
      2'd0: return words[0];
      2'd1: return words[1];
      default: return words[2];
    endcase
  endfunction

  function automatic logic [7:0] byte_at(input logic [5:0][7:0] bytes, input logic [2:0] column);
    case (column)
      3'd0: return bytes[0];
      3'd1: return bytes[1];
      3'd2: return bytes[2];
      3'd3: return bytes[3];
      3'd4: return bytes[4];
      default: return bytes[5];
    endcase
  endfunction

  logic [2:0][5:0][7:0] turned;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      logic [1:0]            place;
      logic [1:0]            next_place;
      logic [2:0][63:0]      words;
      logic [1:0][7:0][7:0]  pair;
      words = window[select_base + 2'(j)];
      place = select_shift[4:3];
      next_place = (place == 2'd2) ? 2'd0 : place + 2'd1;
      pair = {word_at(words, next_place), word_at(words, place)};
      for (int k = 0; k < 6; k++) begin
        logic [3:0] column;
        column = 4'(select_shift[2:0]) + 4'(k);
        turned[j][k] = pair[column[3]][column[2:0]];
      end
    end
  end

  // four taps of each pixel
  logic [3:0][3:0][7:0] taps;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic            top;
      logic [1:0]      bottom;
      logic [2:0]      left;
      logic [2:0]      right;
      logic [5:0][7:0] lower;
      {top, bottom, left, right} = select_taps[17 * i + 8 +: 9];
      case (bottom)
        2'd0: lower = turned[0];
        2'd1: lower = turned[1];
        default: lower = turned[2];
      endcase
      taps[i][0] = byte_at(turned[top], left);
      taps[i][1] = byte_at(turned[top], right);
      taps[i][2] = byte_at(lower, left);
      taps[i][3] = byte_at(lower, right);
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
    gathered_sof <= select_sof;
    gathered_eol <= select_eol;
    gathered_taps <= taps;
    for (int i = 0; i < 4; i++) begin
      gathered_weight_x[i] <= select_taps[17 * i + 4 +: 4];
      gathered_weight_y[i] <= select_taps[17 * i +: 4];
    end
  end

endmodule
