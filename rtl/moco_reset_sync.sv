// Reset synchronizer: asserts at once, releases after two clock edges
module moco_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // In test mode the tester drives the reset directly, so scan can
  // control every asynchronous reset pin. The choice is a kit multiplexer,
  // because synthesis would build it from gates with a consensus term that
  // leaves a path from the raw reset in functional mode.
  sg13g2_mux2_1 bypass (
    .A0 (stage2),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_n_sync)
  );

endmodule
