// Band values of the shift field: fill, clamp, smooth and limit, then records.
// The seven patch results of a band are shifted into a 14-element ring in
// record order (dx, dy of column 0, then column 1, ...). After the seventh
// patch the ring turns once a cycle and a short pipeline handles one element
// a cycle, so every neighbour sits at a fixed ring position. The values of the
// band above turn in a second ring, where each final value replaces its
// predecessor, and two full turns bring both rings home.
module moco_field_band (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // frame settings
  input  logic        cfg_smooth_en,
  input  logic        cfg_record_en,
  input  logic [5:0]  cfg_max_shift,

  // patch results
  input  logic        patch_valid,
  input  logic [6:0]  patch_dx8,
  input  logic [6:0]  patch_dy8,
  input  logic        patch_measured,
  input  logic [2:0]  patch_column,
  input  logic [2:0]  patch_band,
  input  logic [1:0]  patch_frame_id,
  input  logic        patch_frame_error,
  input  logic        patch_packet_error,

  // final values, one column pair at a time
  output logic        value_valid,
  output logic [6:0]  value_x,
  output logic [6:0]  value_y,
  output logic        value_last,
  output logic [1:0]  value_frame_id,

  // records
  output logic        rec_wr_valid,
  output logic [23:0] rec_wr_data,
  output logic        rec_wr_last
);

  localparam logic [5:0] SHIFT_CEILING = 6'd55;
  localparam logic [4:0] LAST_STEP = 5'd27;

  // The bounds of every use keep the result within 7 bits.
  function automatic logic signed [6:0] clamp(
    input logic signed [7:0] value,
    input logic signed [7:0] low,
    input logic signed [7:0] high
  );
    if (value < low) begin
      clamp = 7'(low);
    end else if (value > high) begin
      clamp = 7'(high);
    end else begin
      clamp = 7'(value);
    end
  endfunction

  // settings of the frame
  logic       smooth_en;
  logic       record_en;
  logic [5:0] limit;
  logic [6:0] frame_number;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smooth_en    <= 1'b1;
      record_en    <= 1'b1;
      limit        <= 6'd48;
      frame_number <= 7'h7f;
    end else if (patch_valid && patch_band == 3'd0 && patch_column == 3'd0) begin
      smooth_en    <= cfg_smooth_en;
      record_en    <= cfg_record_en;
      limit        <= (cfg_max_shift > SHIFT_CEILING) ? SHIFT_CEILING : cfg_max_shift;
      frame_number <= frame_number + 7'd1;
    end
  end

  // band header
  logic [2:0] band;
  logic [1:0] band_frame_id;
  logic       band_frame_error;
  logic       band_packet_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band              <= 3'd0;
      band_frame_id     <= 2'd0;
      band_frame_error  <= 1'b0;
      band_packet_error <= 1'b0;
    end else if (patch_valid && patch_column == 3'd6) begin
      band              <= patch_band;
      band_frame_id     <= patch_frame_id;
      band_frame_error  <= patch_frame_error;
      band_packet_error <= patch_packet_error;
    end
  end

  // arrival and step control
  logic       second_half;
  logic       band_complete;
  logic       busy;
  logic [4:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_half   <= 1'b0;
      band_complete <= 1'b0;
      busy          <= 1'b0;
      step          <= 5'd0;
    end else begin
      // A patch takes two cycles to enter the ring, and the correlator needs
      // far longer than a band's 28 steps for the next patch.
      assert (!(patch_valid && (busy || band_complete || second_half)))
        else $error("moco_field_band: patch result while the band is busy");
      second_half   <= patch_valid;
      band_complete <= patch_valid && patch_column == 3'd6;
      if (band_complete) begin
        busy <= 1'b1;
        step <= 5'd0;
      end else if (busy) begin
        busy <= step != LAST_STEP;
        step <= step + 5'd1;
      end
    end
  end

  // patch ring
  logic signed [6:0] patch_value [14];
  logic              measured [14];
  logic signed [6:0] held_dy;
  logic              ring_shift;
  logic              ring_clk;

  assign ring_shift = patch_valid || second_half || busy;

  moco_clock_gate u_ring_gate (
    .clk       (clk),
    .enable    (ring_shift),
    .scan_en   (scan_en),
    .gated_clk (ring_clk)
  );

  // dy waits here for the cycle after its patch
  always_ff @(posedge clk) begin
    held_dy <= patch_dy8;
  end

  always_ff @(posedge ring_clk) begin
    for (int i = 0; i < 13; i++) begin
      patch_value[i] <= patch_value[i + 1];
      measured[i]    <= measured[i + 1];
    end
    if (patch_valid) begin
      patch_value[13] <= patch_dx8;
      measured[13]    <= patch_measured;
    end else if (second_half) begin
      patch_value[13] <= held_dy;
      measured[13]    <= measured[13];
    end else begin
      patch_value[13] <= patch_value[0];
      measured[13]    <= measured[0];
    end
  end

  // Ring of the band above. The element read at step p for the fill is read
  // again at position 9 for the limit, and at step p + 7 it sits at position 7,
  // where the final value takes its place.
  logic signed [6:0] above [14];
  logic              write_back;
  logic signed [6:0] final_value;
  logic signed [6:0] previous_value;
  logic              above_clk;

  assign write_back = busy && step >= 5'd7 && step <= 5'd20;

  moco_clock_gate u_above_gate (
    .clk       (clk),
    .enable    (busy),
    .scan_en   (scan_en),
    .gated_clk (above_clk)
  );

  always_ff @(posedge above_clk) begin
    for (int i = 0; i < 13; i++) begin
      above[i] <= above[i + 1];
    end
    above[13] <= above[0];
    if (write_back) begin
      above[6] <= final_value;
    end
  end

  // fill
  logic              left_ok;
  logic              right_ok;
  logic signed [6:0] average;
  logic signed [6:0] filled;
  logic signed [6:0] filled_reg;

  assign left_ok  = measured[12] && step[4:1] != 4'd0;
  assign right_ok = measured[2] && step[4:1] != 4'd6;
  assign average  = 7'((8'(patch_value[12]) + 8'(patch_value[2]) + 8'sd1) >>> 1);

  always_comb begin
    if (measured[0]) begin
      filled = patch_value[0];
    end else if (left_ok && right_ok) begin
      filled = average;
    end else if (left_ok) begin
      filled = patch_value[12];
    end else if (right_ok) begin
      filled = patch_value[2];
    end else if (band != 3'd0) begin
      filled = above[0];
    end else begin
      filled = 7'sd0;
    end
  end

  // clamp
  logic signed [7:0] clamp_high;
  logic signed [6:0] clamped;
  logic signed [6:0] clamped_reg [5];

  assign clamp_high = 8'($signed({2'b00, limit}));
  assign clamped    = clamp(8'(filled_reg), -clamp_high, clamp_high);

  always_ff @(posedge clk) begin
    filled_reg     <= filled;
    clamped_reg[0] <= clamped;
    for (int i = 1; i < 5; i++) begin
      clamped_reg[i] <= clamped_reg[i - 1];
    end
  end

  // smooth, element p at step p + 4
  logic signed [6:0] centre;
  logic signed [6:0] left;
  logic signed [6:0] right;
  logic signed [6:0] smoothed;
  logic signed [6:0] smoothed_reg;

  assign centre   = clamped_reg[2];
  assign left     = (step == 5'd4 || step == 5'd5) ? centre : clamped_reg[4];
  assign right    = (step == 5'd16 || step == 5'd17) ? centre : clamped_reg[0];
  assign smoothed = 7'((10'(left) + 10'(centre) + 10'(centre) + 10'(right) + 10'sd2) >>> 2);

  always_ff @(posedge clk) begin
    smoothed_reg <= smooth_en ? smoothed : centre;
  end

  // limit against the band above, element p at step p + 5
  logic signed [7:0] above_value;
  logic signed [6:0] above_limited;
  logic signed [6:0] above_limited_reg;

  assign above_value   = 8'(above[9]);
  assign above_limited = clamp(8'(smoothed_reg), above_value - 8'sd16, above_value + 8'sd16);

  always_ff @(posedge clk) begin
    above_limited_reg <= (band != 3'd0) ? above_limited : smoothed_reg;
  end

  // limit along the band, element p at step p + 6
  logic signed [6:0] along_limited;

  assign along_limited = clamp(8'(above_limited_reg), 8'(previous_value) - 8'sd16, 8'(previous_value) + 8'sd16);

  always_ff @(posedge clk) begin
    final_value    <= (step == 5'd6 || step == 5'd7) ? above_limited_reg : along_limited;
    previous_value <= final_value;
  end

  // final values and records, element p at step p + 7
  logic [3:0] element;

  assign element = 4'(step - 5'd7);

  assign value_valid    = write_back && element[0];
  assign value_x        = previous_value;
  assign value_y        = final_value;
  assign value_last     = busy && step == 5'd20;
  assign value_frame_id = band_frame_id;

  assign rec_wr_valid = write_back && record_en;
  assign rec_wr_last  = value_last;
  assign rec_wr_data  = {frame_number, band_frame_error, band_packet_error, measured[7],
                         band, element[3:1], element[0], final_value};

endmodule
