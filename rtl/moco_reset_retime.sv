// Synchronized reset retimed by two clock edges, asserted and released at an edge
module moco_reset_retime (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_retimed
);

  // The input asserts asynchronously, so stage1 is a synchronizer's first
  // stage. Neither stage has a reset, so that registers on the output never
  // change between clock edges.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // test mode bypass, as in moco_reset_sync
  sg13g2_mux2_1 bypass (
    .A0 (stage2),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_n_retimed)
  );

endmodule
