// Bilinear blend of the warp
//
// The blend is split by axis, which gives exactly the four weighted products
// of the specification: each pair of taps is blended along x in one stage,
// and the two pairs along y with the rounding in the next.
module moco_warp_blend (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 gathered_valid,
  input  logic [3:0][3:0][7:0] gathered_taps,
  input  logic [3:0][3:0]      gathered_weight_x,
  input  logic [3:0][3:0]      gathered_weight_y,

  output logic                 result_valid,
  output logic [31:0]          result_data
);

  function automatic logic [4:0] complement(input logic [3:0] weight);
    return 5'd16 - 5'(weight);
  endfunction

  function automatic logic [11:0] along_x(input logic [7:0] first, input logic [7:0] second,
                                          input logic [3:0] weight);
    return 12'(complement(weight)) * 12'(first) + 12'(weight) * 12'(second);
  endfunction

  // along x
  logic [3:0][11:0] upper;
  logic [3:0][11:0] lower;
  logic [3:0][3:0]  weight_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= gathered_valid;
    end
  end

  always_ff @(posedge clk) begin
    weight_y <= gathered_weight_y;
    for (int i = 0; i < 4; i++) begin
      upper[i] <= along_x(gathered_taps[i][0], gathered_taps[i][1], gathered_weight_x[i]);
      lower[i] <= along_x(gathered_taps[i][2], gathered_taps[i][3], gathered_weight_x[i]);
    end
  end

  // along y, with rounding
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      result_data[8 * i +: 8] = 8'((16'(complement(weight_y[i])) * 16'(upper[i])
                                    + 16'(weight_y[i]) * 16'(lower[i]) + 16'd128) >> 8);
    end
  end

endmodule
