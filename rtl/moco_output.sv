// Output port: two-entry skid buffer, so that out_ready only feeds registers
module moco_output (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pixel_valid,
  output logic        pixel_ready,
  input  logic [31:0] pixel_data,
  input  logic        pixel_sof,
  input  logic        pixel_eol,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic        out_sof,
  output logic        out_eol
);

  logic        spare_valid;
  logic [33:0] spare;
  logic        advance;

  assign pixel_ready = !spare_valid;
  assign advance = !out_valid || out_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= spare_valid || pixel_valid;
      spare_valid <= 1'b0;
    end else if (pixel_valid && !spare_valid) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      {out_sof, out_eol, out_data} <= spare_valid ? spare : {pixel_sof, pixel_eol, pixel_data};
    end else if (!spare_valid) begin
      spare <= {pixel_sof, pixel_eol, pixel_data};
    end
  end

endmodule
