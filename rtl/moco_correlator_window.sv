// Template row window of the correlator
//
// A window slides one template pixel a cycle along the template row of one
// shift row of the batch. Words arrive in a three-word queue in fetch order,
// six a patch row (binned columns 16j - 8 to 16j + 39). At the first pixel of
// a row the window is loaded whole from the first two queued words, and after
// that it takes one pixel a cycle from the feed word, which is refilled at
// pixels 1, 9, 17 and 25.

module moco_correlator_window (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             window_clk,
  input  logic             feed_clk,
  input  logic             queue_clk,
  input  logic             reserve,
  input  logic             arrive,
  input  logic [63:0]      arrive_data,
  input  logic             go,
  input  logic [4:0]       column,
  input  logic             left_edge,
  input  logic             right_edge,
  output logic             full,
  output logic             ready,
  output logic [12:0][7:0] pixels
);

  logic       turn;
  logic       refill;
  logic [1:0] consumed;
  logic [1:0] reserved;
  logic [1:0] present;
  logic [1:0] kept;

  assign turn = column == 5'd0;
  assign refill = column[2:0] == 3'd1;

  always_comb begin
    consumed = 2'd0;
    if (go && turn)
      consumed = 2'd2;
    else if (go && refill)
      consumed = 2'd1;
  end

  assign kept = present - consumed;
  assign full = reserved == 2'd3;

  always_comb begin
    ready = 1'b1;
    if (turn)
      ready = present >= 2'd2;
    else if (refill)
      ready = present != 2'd0;
  end

  // queue occupancy, counting words in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= 2'd0;
      present <= 2'd0;
    end else begin
      reserved <= reserved + {1'b0, reserve} - consumed;
      present <= kept + {1'b0, arrive};
    end
  end

  // queue entries, head first
  logic [63:0] head;
  logic [63:0] middle;
  logic [63:0] tail;
  logic [2:0]  entry_enable;

  // The correlator's queue_clk runs at every turn, refill and arrival of any
  // window, so each entry loads on its own enable.
  for (genvar i = 0; i < 3; i++) begin : gen_entry
    assign entry_enable[i] = consumed != 2'd0 || (arrive && kept == 2'(i));
  end

  always_ff @(posedge queue_clk) begin
    if (entry_enable[0]) begin
      if (consumed == 2'd1 && present >= 2'd2)
        head <= middle;
      else if (consumed == 2'd2 && present == 2'd3)
        head <= tail;
      else
        head <= arrive_data;
    end
  end

  always_ff @(posedge queue_clk) begin
    if (entry_enable[1]) begin
      if (consumed == 2'd1 && present == 2'd3)
        middle <= tail;
      else
        middle <= arrive_data;
    end
  end

  always_ff @(posedge queue_clk) begin
    if (entry_enable[2])
      tail <= arrive_data;
  end

  // sliding window and its feed word
  logic [12:0][7:0] window;
  logic [63:0]      feed;
  logic [2:0]       feed_byte;
  logic [7:0]       next_pixel;

  assign feed_byte = column[2:0] - 3'd2;

  // Past binned column 127 the last pixel is repeated, so no word is read there.
  always_comb begin
    if (right_edge && column >= 5'd26)
      next_pixel = window[12];
    else
      next_pixel = feed[8*feed_byte +: 8];
  end

  // window_clk runs on go and feed_clk on go at a turn or a refill, from
  // gates that the correlator shares among its windows
  always_ff @(posedge window_clk) begin
    if (turn) begin
      for (int i = 0; i < 6; i++) begin
        if (left_edge)
          window[i] <= middle[7:0];
        else
          window[i] <= head[8*(i+2) +: 8];
      end
      for (int i = 0; i < 7; i++)
        window[6+i] <= middle[8*i +: 8];
    end else begin
      for (int i = 0; i < 12; i++)
        window[i] <= window[i+1];
      window[12] <= next_pixel;
    end
  end

  always_ff @(posedge feed_clk) begin
    if (turn)
      feed <= middle;
    else
      feed <= head;
  end

  assign pixels = window;

endmodule
