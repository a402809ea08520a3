// Record FIFO, rec_clk side: Gray read pointer, flush and the rec_ port.
// Words are taken into the port register as soon as it is free. During a
// flush request from the clk side the read pointer steps one word a cycle up
// to the synchronized write pointer, so that it stays a Gray sequence, and
// each skipped word, with the drops that it carries, is added to the dropped
// field of the next record. A record already offered stays on the port until
// it is taken.
module moco_record_read (
  input  logic              rec_clk,
  input  logic              read_reset_n,

  // clk side
  input  logic [4:0]        write_gray,
  input  logic              flush_request,
  input  logic [15:0][32:0] fifo_words,
  output logic [4:0]        read_gray,
  output logic              flush_ack,
  output logic              read_running,

  // record port
  output logic              rec_valid,
  input  logic              rec_ready,
  output logic [31:0]       rec_data,
  output logic              rec_last
);

  // synchronizers from clk
  logic [4:0] write_gray_sync;
  logic       flush_request_sync;

  for (genvar i = 0; i < 5; i++) begin : g_write_gray
    moco_sync u_write_gray_sync (
      .clk   (rec_clk),
      .rst_n (read_reset_n),
      .d     (write_gray[i]),
      .q     (write_gray_sync[i])
    );
  end

  moco_sync u_flush_request_sync (
    .clk   (rec_clk),
    .rst_n (read_reset_n),
    .d     (flush_request),
    .q     (flush_request_sync)
  );

  // pointers
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic [4:0]  next_pointer;
  logic        empty;
  logic        load;
  logic        skip;
  logic [32:0] word;
  logic [8:0]  dropped_sum;
  logic [9:0]  skipped_sum;
  logic [7:0]  skipped;

  for (genvar i = 0; i < 5; i++) begin : g_write_binary
    assign write_pointer[i] = ^write_gray_sync[4:i];
  end

  assign empty        = read_pointer == write_pointer;
  assign skip         = flush_request_sync && !empty;
  assign load         = !flush_request_sync && !empty && (!rec_valid || rec_ready);
  assign next_pointer = read_pointer + 5'd1;
  assign word         = fifo_words[read_pointer[3:0]];
  assign dropped_sum  = {1'b0, word[32:25]} + {1'b0, skipped};
  assign skipped_sum  = {1'b0, dropped_sum} + 10'd1;

  always_ff @(posedge rec_clk or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_pointer <= 5'd0;
      read_gray    <= 5'd0;
    end else if (skip || load) begin
      read_pointer <= next_pointer;
      read_gray    <= next_pointer ^ (next_pointer >> 1);
    end
  end

  // reset status for the clk side
  always_ff @(posedge rec_clk or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_running <= 1'b0;
    end else begin
      read_running <= 1'b1;
    end
  end

  always_ff @(posedge rec_clk or negedge read_reset_n) begin
    if (!read_reset_n) begin
      skipped   <= 8'd0;
      flush_ack <= 1'b0;
    end else begin
      flush_ack <= flush_request_sync && empty;
      if (load) begin
        skipped <= 8'd0;
      end else if (skip) begin
        skipped <= (skipped_sum > 10'd255) ? 8'd255 : skipped_sum[7:0];
      end
    end
  end

  // record port
  always_ff @(posedge rec_clk or negedge read_reset_n) begin
    if (!read_reset_n) begin
      rec_valid <= 1'b0;
      rec_data  <= 32'd0;
      rec_last  <= 1'b0;
    end else if (load) begin
      rec_valid <= 1'b1;
      rec_data  <= {dropped_sum[8] ? 8'd255 : dropped_sum[7:0], word[23:0]};
      rec_last  <= word[24];
    end else if (rec_ready) begin
      rec_valid <= 1'b0;
    end
  end

endmodule
