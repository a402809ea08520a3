// Netlist with a planted fault for the clock check: three hold cells where
// at most two are allowed (make check-clock-fails gives --hold-cells-max 2).
module bad_hold (clk, d, q);
  input clk;
  input d;
  output q;
  wire clk_leaf;
  wire n1;
  wire n2;
  wire n3;
  sg13g2_buf_4 clkbuf_leaf_0 (.A(clk), .X(clk_leaf));
  sg13g2_dlygate4sd3_1 hold1 (.A(d), .X(n1));
  sg13g2_dlygate4sd3_1 hold2 (.A(n1), .X(n2));
  sg13g2_dlygate4sd3_1 hold3 (.A(n2), .X(n3));
  sg13g2_dfrbpq_1 r0 (.CLK(clk_leaf), .D(n3), .RESET_B(1'b1), .Q(q));
endmodule
