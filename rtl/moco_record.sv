// Record path: reset synchronizers, the two sides of the FIFO and the rec_ port
module moco_record (
  input  logic        clk,
  input  logic        record_rst_n,
  input  logic        rec_clk,
  input  logic        rec_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // records from the shift-field unit
  input  logic        rec_wr_valid,
  input  logic [23:0] rec_wr_data,
  input  logic        rec_wr_last,

  // record port
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [31:0] rec_data,
  output logic        rec_last
);

  logic              write_reset_async_n;
  logic              write_reset_n;
  logic              read_reset_n;
  logic [4:0]        write_gray;
  logic [4:0]        read_gray;
  logic              flush_request;
  logic              flush_ack;
  logic              read_running;
  logic [15:0][32:0] fifo_words;

  // rec_rst_n in both domains. On the clk side it is retimed to a clk edge,
  // as rst_n is for record_rst_n, because the drop count and the words have
  // no reset.
  moco_reset_sync u_write_reset_sync (
    .clk        (clk),
    .rst_n      (rec_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (write_reset_async_n)
  );

  moco_reset_retime u_write_retime_sync (
    .clk           (clk),
    .rst_n         (write_reset_async_n),
    .test_mode     (test_mode),
    .rst_n_retimed (write_reset_n)
  );

  moco_reset_sync u_rec_reset_sync (
    .clk        (rec_clk),
    .rst_n      (rec_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (read_reset_n)
  );

  moco_record_write u_write (
    .clk           (clk),
    .scan_en       (scan_en),
    .pixel_reset_n (record_rst_n),
    .write_reset_n (write_reset_n),
    .rec_wr_valid  (rec_wr_valid),
    .rec_wr_data   (rec_wr_data),
    .rec_wr_last   (rec_wr_last),
    .read_running  (read_running),
    .read_gray     (read_gray),
    .flush_ack     (flush_ack),
    .write_gray    (write_gray),
    .flush_request (flush_request),
    .fifo_words    (fifo_words)
  );

  moco_record_read u_read (
    .rec_clk       (rec_clk),
    .read_reset_n  (read_reset_n),
    .write_gray    (write_gray),
    .flush_request (flush_request),
    .fifo_words    (fifo_words),
    .read_gray     (read_gray),
    .flush_ack     (flush_ack),
    .read_running  (read_running),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_data      (rec_data),
    .rec_last      (rec_last)
  );

endmodule
