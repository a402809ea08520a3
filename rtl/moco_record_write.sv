// Record FIFO, clk side: words, Gray write pointer and drop count.
// A record is written when the FIFO has room and the rec_clk side is out of
// reset, otherwise it is dropped and counted, and the count goes into the
// next word written. After rst_n a flush request stays up until the rec_clk
// side answers that it has skipped every unread word, and records that come
// in the meantime are dropped and counted, so that the flush has an end.
// Both resets reach this side retimed to a clk edge, like the shift-field
// band unit's, because the pointers, words and drop count that a reset leaves
// alone load from logic that it changes. An assertion between edges would
// split those loads.
module moco_record_write (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              pixel_reset_n,
  input  logic              write_reset_n,

  // records from the shift-field unit
  input  logic              rec_wr_valid,
  input  logic [23:0]       rec_wr_data,
  input  logic              rec_wr_last,

  // rec_clk side
  input  logic              read_running,
  input  logic [4:0]        read_gray,
  input  logic              flush_ack,
  output logic [4:0]        write_gray,
  output logic              flush_request,
  output logic [15:0][32:0] fifo_words
);

  // synchronizers from rec_clk
  logic [4:0] read_gray_sync;
  logic       flush_ack_sync;
  logic       rec_running;

  moco_sync u_rec_status_sync (
    .clk   (clk),
    .rst_n (write_reset_n),
    .d     (read_running),
    .q     (rec_running)
  );

  for (genvar i = 0; i < 5; i++) begin : g_read_gray
    moco_sync u_read_gray_sync (
      .clk   (clk),
      .rst_n (write_reset_n),
      .d     (read_gray[i]),
      .q     (read_gray_sync[i])
    );
  end

  moco_sync u_flush_ack_sync (
    .clk   (clk),
    .rst_n (pixel_reset_n),
    .d     (flush_ack),
    .q     (flush_ack_sync)
  );

  // pointers
  logic [4:0] write_pointer;
  logic [4:0] read_pointer;
  logic [4:0] next_pointer;
  logic       full;
  logic       accept;

  for (genvar i = 0; i < 5; i++) begin : g_read_binary
    assign read_pointer[i] = ^read_gray_sync[4:i];
  end

  assign full         = write_pointer[4] != read_pointer[4] && write_pointer[3:0] == read_pointer[3:0];
  assign accept       = rec_wr_valid && rec_running && !flush_request && !full;
  assign next_pointer = write_pointer + 5'd1;

  always_ff @(posedge clk or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_pointer <= 5'd0;
      write_gray    <= 5'd0;
    end else if (accept) begin
      write_pointer <= next_pointer;
      write_gray    <= next_pointer ^ (next_pointer >> 1);
    end
  end

  // The drop count has no reset of its own. It is cleared while both sides
  // are in reset, so that drops pending at rst_n go out with the next word
  // and drops while rec_clk is in reset are counted.
  logic       pixel_running;
  logic [7:0] dropped;

  always_ff @(posedge clk or negedge pixel_reset_n) begin
    if (!pixel_reset_n) begin
      pixel_running <= 1'b0;
    end else begin
      pixel_running <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!pixel_running && !rec_running) begin
      dropped <= 8'd0;
    end else if (accept) begin
      dropped <= 8'd0;
    end else if (rec_wr_valid && dropped != 8'd255) begin
      dropped <= dropped + 8'd1;
    end
  end

  // words, on one gated clock, each loaded at its own pointer value
  logic word_clk;

  moco_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  for (genvar i = 0; i < 16; i++) begin : g_word
    logic [32:0] fifo_word;

    always_ff @(posedge word_clk) begin
      if (write_pointer[3:0] == 4'(i))
        fifo_word <= {dropped, rec_wr_last, rec_wr_data};
    end

    assign fifo_words[i] = fifo_word;
  end

  // flush request after rst_n
  always_ff @(posedge clk or negedge pixel_reset_n) begin
    if (!pixel_reset_n) begin
      flush_request <= 1'b1;
    end else if (flush_ack_sync) begin
      flush_request <= 1'b0;
    end
  end

endmodule
