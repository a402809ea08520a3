// Correlator lane: product, accumulator and score register of one shift, on the
// correlator's shared gated clocks

module moco_correlator_lane (
  input  logic              product_clk,
  input  logic              accumulate_clk,
  input  logic              score_clk,
  input  logic signed [8:0] patch_pixel,
  input  logic [7:0]        template_pixel,
  input  logic              accumulate_first,
  input  logic              score_load,
  input  logic [26:0]       score_next,
  output logic [26:0]       score
);

  logic signed [16:0] product_full;
  logic signed [16:0] product;
  logic signed [26:0] accumulator;
  logic [26:0]        score_register;

  // multiply stage
  assign product_full = patch_pixel * $signed({1'b0, template_pixel});

  always_ff @(posedge product_clk) begin
    product <= product_full;
  end

  // accumulate stage
  always_ff @(posedge accumulate_clk) begin
    if (accumulate_first)
      accumulator <= 27'(product);
    else
      accumulator <= accumulator + 27'(product);
  end

  // score register, loaded at the end of a batch and then shifted towards lane 0
  always_ff @(posedge score_clk) begin
    if (score_load)
      score_register <= accumulator;
    else
      score_register <= score_next;
  end

  assign score = score_register;

endmodule
