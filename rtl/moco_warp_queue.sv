// Row-buffer write queue of the warp
//
// Input beats are paired into 64-bit words, which wait in four slots for a
// cycle in which their bank has no fetch, oldest first, one write a cycle.
// A word that arrives at a full queue forces the oldest write onto its bank,
// and the fetch on that bank waits for a cycle.
module moco_warp_queue (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             wr_valid,
  input  logic [7:0]       wr_row,
  input  logic [5:0]       wr_beat,
  input  logic [31:0]      wr_data,
  input  logic [1:0]       in_frame_id,

  input  logic [3:0]       fetch_bank,
  output logic [3:0]       forced_bank,
  output logic             write_valid,
  output logic [1:0]       write_bank,
  output logic [9:0]       write_address,
  output logic [63:0]      rb_din,

  output logic             arriving,
  output logic [3:0]       slot_valid,
  output logic [3:0][1:0]  slot_frame,
  output logic [3:0][7:0]  slot_row
);

  logic [31:0]       low_half;
  logic [3:0][4:0]   slot_word;
  logic [3:0][63:0]  slot_data;
  logic [5:0]        age_order;
  logic [3:0][1:0]   slot_bank;
  logic [3:0]        oldest;
  logic [3:0]        eligible;
  logic [3:0]        chosen;
  logic [3:0]        leaving;
  logic [3:0]        free_slot;
  logic [3:0]        entering;
  logic              full;
  logic              forced;

  // age_order holds, for each pair i < j of slots, whether slot i is older
  function automatic int pair_index(input int i, input int j);
    return (i == 0) ? j - 1 : i + j;
  endfunction

  function automatic logic is_older(input logic [5:0] order, input int i, input int j);
    if (i < j) begin
      return order[pair_index(i, j)];
    end
    return !order[pair_index(j, i)];
  endfunction

  assign arriving = wr_valid && wr_beat[0];
  assign full = &slot_valid;
  assign forced = arriving && full;

  // oldest slot, and oldest slot whose bank is free of fetches
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      slot_bank[i] = {slot_row[i][0], slot_row[i][1] ^ slot_word[i][0]};
      oldest[i] = slot_valid[i];
      for (int j = 0; j < 4; j++) begin
        if (j != i && is_older(age_order, j, i)) begin
          oldest[i] = oldest[i] && !slot_valid[j];
        end
      end
    end
  end

  always_comb begin
    forced_bank = 4'd0;
    for (int i = 0; i < 4; i++) begin
      if (forced && oldest[i]) begin
        forced_bank[slot_bank[i]] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      eligible[i] = slot_valid[i] && !fetch_bank[slot_bank[i]];
    end
    for (int i = 0; i < 4; i++) begin
      chosen[i] = eligible[i];
      for (int j = 0; j < 4; j++) begin
        if (j != i && is_older(age_order, j, i)) begin
          chosen[i] = chosen[i] && !eligible[j];
        end
      end
    end
  end

  assign leaving = forced ? oldest : chosen;
  assign write_valid = |leaving;

  always_comb begin
    write_bank = 2'd0;
    write_address = 10'd0;
    for (int i = 0; i < 4; i++) begin
      if (leaving[i]) begin
        write_bank = slot_bank[i];
        write_address = {slot_row[i][6:1], slot_word[i][4:1]};
      end
    end
  end

  // new word into the lowest free slot, or into the slot of the forced write
  always_comb begin
    free_slot = 4'd0;
    for (int i = 3; i >= 0; i--) begin
      if (!slot_valid[i]) begin
        free_slot = 4'(1) << i;
      end
    end
    entering = arriving ? (forced ? oldest : free_slot) : 4'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 4'd0;
      age_order <= 6'd0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (entering[i]) begin
          slot_valid[i] <= 1'b1;
          for (int j = 0; j < 4; j++) begin
            if (j < i) begin
              age_order[pair_index(j, i)] <= 1'b1;
            end
            if (j > i) begin
              age_order[pair_index(i, j)] <= 1'b0;
            end
          end
        end else if (leaving[i]) begin
          slot_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid && !wr_beat[0]) begin
      low_half <= wr_data;
    end
    for (int i = 0; i < 4; i++) begin
      if (entering[i]) begin
        slot_frame[i] <= in_frame_id;
        slot_row[i] <= wr_row;
        slot_word[i] <= wr_beat[5:1];
        slot_data[i] <= {wr_data, low_half};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (leaving[i]) begin
        rb_din <= slot_data[i];
      end
    end
  end

  assert property (@(posedge clk) (|(entering & slot_valid & ~leaving)) == 1'b0);

endmodule
