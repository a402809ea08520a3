`timescale 1ns/1ps

// The kit's sequential cells for the reset-during-write simulation
package moco_rdc_pkg;

  localparam int MaxReports = 20;

  // time of the bench's reset assertion, negative until there is one
  realtime reset_time = -1.0;

  int injections;
  int clock_captures;
  int unknowns;
  int watched [4];
  string group_names [4] = '{"write_pointer", "write_gray", "dropped", "fifo_word"};

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit at_assertion();
    return reset_time >= 0.0 && $realtime == reset_time;
  endfunction

  function automatic bit after_assertion();
    return reset_time >= 0.0 && $realtime >= reset_time;
  endfunction

  // Registers of the record FIFO's clk side that must never turn unknown. The
  // read side's copies of the Gray pointer are synchronizer stages and are
  // left out.
  function automatic int group_of(string name);
    if (!contains(name, "u_record.") || contains(name, "sync"))
      return -1;
    foreach (group_names[group]) begin
      if (contains(name, group_names[group]))
        return group;
    end
    return -1;
  endfunction

  function automatic int register_flop(string name);
    int group;
    group = group_of(name);
    if (group >= 0)
      watched[group]++;
    return group;
  endfunction

  function automatic bit first_stage(string name);
    return contains(name, "stage1") || contains(name, "sync1") || contains(name, "first_stage") ||
           contains(name, "meta");
  endfunction

  function automatic void injected(string message);
    injections++;
    $display("rdc: %s at %0.3f ns", message, $realtime);
  endfunction

  // x taken through an x clock, a consequence of an injection
  function automatic void clock_capture(string name);
    clock_captures++;
    $display("rdc: x clock into %s at %0.3f ns", name, $realtime);
  endfunction

  function automatic void unknown_reached(string name);
    unknowns++;
    if (unknowns <= MaxReports)
      $display("moco_rdc_tb: FAIL unknown: %s turned x at %0.3f ns", name, $realtime);
  endfunction

endpackage

// Behaviour shared by the flop cells. A cell's own name is its parent scope.
module moco_rdc_flop (
  output logic q,
  input  logic clk,
  input  logic d,
  input  logic reset_b
);

  string name;
  int group;
  bit synchronizer;
  logic clock_before = 1'bx;
  logic d_before;
  bit d_moved;

  initial begin
    name = $sformatf("%m");
    name = name.substr(0, name.len() - 6);
    group = moco_rdc_pkg::register_flop(name);
    synchronizer = moco_rdc_pkg::first_stage(name);
  end

  // Only a net change counts, so that a zero-delay glitch inside the
  // assertion's time step is not taken for a moving input.
  always @(d) begin
    if (moco_rdc_pkg::at_assertion())
      d_moved = d !== d_before;
    else
      d_before = d;
  end

  always @(clk or reset_b) begin
    logic next;
    next = q;
    if (reset_b === 1'b0) begin
      next = 1'b0;
      d_moved = 1'b0;
    end else if (reset_b !== 1'b1) begin
      next = (q === 1'b0) ? 1'b0 : 1'bx;
    end else if (clock_before === 1'b0 && clk === 1'b1) begin
      if (d_moved && synchronizer) begin
        next = 1'($urandom_range(1));
        moco_rdc_pkg::injected($sformatf("%s resolved to %b", name, next));
      end else if (d_moved) begin
        next = 1'bx;
        moco_rdc_pkg::injected($sformatf("x into %s", name));
      end else begin
        next = d;
      end
      d_moved = 1'b0;
    end else if (clock_before !== 1'b1 && clk !== 1'b0 && clk !== clock_before) begin
      // an edge through x
      if (d !== q) begin
        next = 1'bx;
        if (!$isunknown(q))
          moco_rdc_pkg::clock_capture(name);
      end
      d_moved = 1'b0;
    end
    clock_before = clk;
    if (group >= 0 && moco_rdc_pkg::after_assertion() && !$isunknown(q) && $isunknown(next))
      moco_rdc_pkg::unknown_reached(name);
    q <= next;
  end

endmodule

module sg13g2_dfrbpq_1 (Q, CLK, D, RESET_B);
  output Q;
  input CLK, D, RESET_B;

  moco_rdc_flop core (.q(Q), .clk(CLK), .d(D), .reset_b(RESET_B));
endmodule

module sg13g2_dfrbpq_2 (Q, CLK, D, RESET_B);
  output Q;
  input CLK, D, RESET_B;

  moco_rdc_flop core (.q(Q), .clk(CLK), .d(D), .reset_b(RESET_B));
endmodule

module sg13g2_dfrbp_1 (Q, Q_N, CLK, D, RESET_B);
  output Q, Q_N;
  input CLK, D, RESET_B;

  moco_rdc_flop core (.q(Q), .clk(CLK), .d(D), .reset_b(RESET_B));
  assign Q_N = ~Q;
endmodule

module sg13g2_dfrbp_2 (Q, Q_N, CLK, D, RESET_B);
  output Q, Q_N;
  input CLK, D, RESET_B;

  moco_rdc_flop core (.q(Q), .clk(CLK), .d(D), .reset_b(RESET_B));
  assign Q_N = ~Q;
endmodule

// Latch-based clock gate: the enable is taken while CLK is low and passed
// through while it is high.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;

  string name;
  wire enable = GATE | SCE;
  logic enable_before;
  bit enable_moved;
  logic latched;
  logic gated = 1'b0;

  assign GCLK = gated;

  initial name = $sformatf("%m");

  always @(enable) begin
    if (moco_rdc_pkg::at_assertion())
      enable_moved = enable !== enable_before;
    else
      enable_before = enable;
    if (CLK === 1'b0)
      latched = enable;
    else if (CLK !== 1'b1 && latched !== enable)
      latched = 1'bx;
  end

  always @(CLK) begin
    if (CLK === 1'b0) begin
      latched = enable;
      gated = 1'b0;
    end else if (CLK === 1'b1) begin
      if (enable_moved) begin
        gated = 1'bx;
        moco_rdc_pkg::injected($sformatf("x pulse from %s", name));
      end else begin
        gated = latched;
      end
      enable_moved = 1'b0;
    end else begin
      if (latched !== enable)
        latched = 1'bx;
      gated = (latched === 1'b0) ? 1'b0 : 1'bx;
    end
  end

endmodule
