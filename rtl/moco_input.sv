// Input port, packet decoder, frame and row rules, and flow control.
// Each taken beat is held in the port register and processed in the next
// cycle. pix_ready is computed one cycle ahead from the state after that
// processing and from the beat at the port, so that it falls only after the
// last beat of a row or packet and rises for a waiting first beat only once
// its row can be admitted. An early pix_sof closes an open frame through the
// binning unit's completion before the beat is processed.
module moco_input (
  input  logic        clk,
  input  logic        rst_n,

  // pixel port
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [31:0] pix_data,
  input  logic        pix_sof,
  input  logic        pix_eol,
  input  logic        pix_pkt,

  // beat stream
  output logic        wr_valid,
  output logic [7:0]  wr_row,
  output logic [5:0]  wr_beat,
  output logic [31:0] wr_data,
  output logic [1:0]  bin_frame_id,

  // frame progress
  output logic [1:0]  in_frame_id,
  output logic [8:0]  in_rows_done,
  output logic        in_closed,
  output logic [7:0]  in_last_row,
  output logic [7:0]  prev_last_row,

  // admission
  input  logic [1:0]  warp_frame_id,
  input  logic [7:0]  warp_oldest_row,
  input  logic [8:0]  corr_next_binned_row,

  // short-frame completion
  output logic        complete_valid,
  output logic [7:0]  complete_last_row,
  input  logic        complete_busy,

  // error events
  output logic        frame_error,
  output logic        packet_error,

  // template writes
  output logic        tp_wr_valid,
  output logic [6:0]  tp_wr_row,
  output logic [3:0]  tp_wr_word,
  output logic [63:0] tp_wr_data,
  output logic        template_loaded,

  // frame settings
  output logic        cfg_smooth_en,
  output logic        cfg_record_en,
  output logic [5:0]  cfg_max_shift,
  output logic [23:0] cfg_score_threshold
);

  typedef enum logic [2:0] {
    IDLE,
    DONE,
    FRAME,
    CONFIG,
    TEMPLATE
  } mode_t;

  localparam logic [31:0] CONFIG_HEADER   = 32'h0100_0001;
  localparam logic [31:0] TEMPLATE_HEADER = 32'h0200_1000;
  localparam logic [31:0] CONFIG_RESET    = 32'h0000_00c3;

  // port register
  logic        beat_valid;
  logic [31:0] beat_data;
  logic        beat_sof;
  logic        beat_eol;
  logic        beat_pkt;
  logic        beat_hold;

  // state
  logic        ready;
  mode_t       mode;
  logic [7:0]  row;
  logic [5:0]  beat;
  logic        new_frame;
  logic        open;
  logic        completing;
  logic [11:0] tp_count;
  logic [31:0] tp_low;
  logic [31:0] pending;

  // registered admission flags
  logic        admit_row_q;
  logic        admit_frame_q;
  logic        clear_q;

  // next state
  mode_t       mode_n;
  logic [7:0]  row_n;
  logic [5:0]  beat_n;
  logic        new_frame_n;
  logic        open_n;
  logic        completing_n;
  logic [11:0] tp_count_n;
  logic [1:0]  frame_id_n;
  logic [8:0]  rows_done_n;
  logic [7:0]  last_row_n;
  logic [7:0]  prev_last_n;

  // actions
  logic        handle;
  logic        trigger;
  logic        emit_pixel;
  logic        emit_template;
  logic        store_low;
  logic        load_pending;
  logic        load_cfg;
  logic        set_loaded;
  logic        clear_loaded;
  logic        frame_error_n;
  logic        packet_error_n;
  logic        ready_n;

  logic [1:0]  rows_frame;
  assign rows_frame = new_frame ? in_frame_id + 2'd1 : in_frame_id;

  // stall and completion
  // A beat with pix_sof waits in the port register while an open frame is
  // completed, or while row 0 of the next frame cannot be admitted.
  assign beat_hold = beat_valid && beat_sof && (open || completing || (!beat_pkt && !admit_frame_q));
  assign handle   = beat_valid && !beat_hold;
  assign trigger   = open && !completing
                     && ((beat_valid && beat_sof) || (!beat_valid && pix_valid && !pix_ready && pix_sof));
  assign completing_n = trigger || (completing && (complete_valid || complete_busy));

  always_comb begin
    mode_n         = mode;
    row_n          = row;
    beat_n         = beat;
    new_frame_n    = new_frame;
    open_n         = open;
    tp_count_n     = tp_count;
    frame_id_n     = in_frame_id;
    rows_done_n    = in_rows_done;
    last_row_n     = in_last_row;
    prev_last_n    = prev_last_row;
    emit_pixel     = 1'b0;
    emit_template  = 1'b0;
    store_low      = 1'b0;
    load_pending   = 1'b0;
    load_cfg       = 1'b0;
    set_loaded     = 1'b0;
    clear_loaded   = 1'b0;
    frame_error_n  = 1'b0;
    packet_error_n = 1'b0;

    // close a short frame
    if (trigger) begin
      open_n        = 1'b0;
      mode_n        = IDLE;
      beat_n        = 6'd0;
      frame_error_n = 1'b1;
    end

    if (handle) begin
      if (beat_sof) begin
        // a frame without a complete row is dropped
        if (new_frame) begin
          frame_error_n = 1'b1;
        end
        new_frame_n = 1'b0;
        if (mode == CONFIG || mode == TEMPLATE) begin
          packet_error_n = 1'b1;
        end

        if (beat_pkt) begin
          if (beat_data[31:24] == TEMPLATE_HEADER[31:24]) begin
            clear_loaded = 1'b1;
          end
          if (beat_data == CONFIG_HEADER && !beat_eol) begin
            mode_n = CONFIG;
          end else if (beat_data == TEMPLATE_HEADER && !beat_eol) begin
            mode_n     = TEMPLATE;
            tp_count_n = 12'd0;
          end else begin
            mode_n         = IDLE;
            packet_error_n = 1'b1;
          end
        end else begin
          mode_n      = FRAME;
          new_frame_n = 1'b1;
          row_n       = 8'd0;
          beat_n      = 6'd1;
          emit_pixel  = 1'b1;
          load_cfg    = 1'b1;
          if (beat_eol) begin
            frame_error_n = 1'b1;
          end
        end
      end else begin
        case (mode)
          DONE: begin
            frame_error_n = 1'b1;
          end

          FRAME: begin
            emit_pixel = 1'b1;
            beat_n     = beat + 6'd1;
            if (beat_eol != (beat == 6'd63)) begin
              frame_error_n = 1'b1;
            end
            // row complete
            if (beat == 6'd63) begin
              row_n = row + 8'd1;
              if (new_frame) begin
                new_frame_n = 1'b0;
                open_n      = 1'b1;
                frame_id_n  = in_frame_id + 2'd1;
                prev_last_n = in_last_row;
                rows_done_n = 9'd1;
                last_row_n  = 8'd0;
              end else begin
                rows_done_n = in_rows_done + 9'd1;
                last_row_n  = row;
              end
              if (row == 8'd255) begin
                open_n = 1'b0;
                mode_n = DONE;
              end
            end
          end

          CONFIG: begin
            mode_n = IDLE;
            if (beat_pkt && beat_eol) begin
              load_pending = 1'b1;
            end else begin
              packet_error_n = 1'b1;
            end
          end

          TEMPLATE: begin
            tp_count_n    = tp_count + 12'd1;
            store_low     = beat_pkt && !tp_count[0];
            emit_template = beat_pkt && tp_count[0];
            if (!beat_pkt || beat_eol != (tp_count == 12'd4095)) begin
              mode_n         = IDLE;
              packet_error_n = 1'b1;
            end else if (tp_count == 12'd4095) begin
              mode_n     = IDLE;
              set_loaded = 1'b1;
            end
          end

          default: ;
        endcase
      end
    end
  end

  // ready for the next cycle
  // A taken beat is processed in the state that follows this cycle, and so
  // is a waiting beat, since nothing is processed while it waits. After the
  // last beat of a row, ready stays low for one cycle, so that a pix_sof
  // offered at once waits at the port for the completion. Later, a row that
  // can be admitted finds ready already high.
  logic port_config;
  logic port_template;
  logic port_stall;
  logic port_continue;
  logic idle_continue;

  assign port_config   = pix_data == CONFIG_HEADER && !pix_eol;
  assign port_template = pix_data == TEMPLATE_HEADER && !pix_eol;

  always_comb begin
    if (pix_sof) begin
      port_stall = open_n || (!pix_pkt && !admit_frame_q);
    end else if (mode_n == FRAME) begin
      port_stall = beat_n == 6'd0 && !admit_row_q;
    end else if (mode_n == TEMPLATE) begin
      port_stall = tp_count_n == 12'd0 && !clear_q;
    end else begin
      port_stall = 1'b0;
    end

    if (pix_sof) begin
      port_continue = !pix_pkt || port_config || (port_template && clear_q);
    end else if (mode_n == FRAME) begin
      port_continue = beat_n != 6'd63;
    end else if (mode_n == TEMPLATE) begin
      port_continue = (tp_count_n == 12'd4095 || !pix_pkt || pix_eol) ? admit_frame_q : 1'b1;
    end else begin
      port_continue = admit_frame_q;
    end

    case (mode_n)
      FRAME:    idle_continue = beat_n != 6'd0 || admit_row_q;
      CONFIG:   idle_continue = 1'b1;
      TEMPLATE: idle_continue = tp_count_n != 12'd0 || clear_q;
      default:  idle_continue = admit_frame_q;
    endcase

    if (completing_n || beat_hold) begin
      ready_n = 1'b0;
    end else if (pix_valid && pix_ready) begin
      ready_n = !port_stall && port_continue;
    end else if (pix_valid) begin
      ready_n = !port_stall;
    end else begin
      ready_n = idle_continue;
    end
  end

  // admission
  // Row r of frame F may be written once r + 256 F - 128 is below the oldest
  // row the warp can read, and an odd row once binned row 128 F + r/2 - 64
  // is below the correlator's next binned row. Both are modular compares.
  logic [7:0]  next_row;
  logic [9:0]  row_index;
  logic [9:0]  frame_index;
  logic [9:0]  row_margin;
  logic [9:0]  frame_margin;
  logic [8:0]  binned_index;
  logic [8:0]  binned_margin;
  logic [1:0]  next_frame;

  assign next_row      = (beat == 6'd0) ? row : row + 8'd1;
  assign next_frame    = in_frame_id + 2'd1;
  assign row_index     = {rows_frame, next_row} - 10'd128;
  assign frame_index   = {next_frame, 8'd0} - 10'd128;
  assign row_margin    = {warp_frame_id, warp_oldest_row} - row_index;
  assign frame_margin  = {warp_frame_id, warp_oldest_row} - frame_index;
  assign binned_index  = {rows_frame, next_row[7:1]} - 9'd64;
  assign binned_margin = corr_next_binned_row - binned_index;

  // After a reset every unit is empty, so row 0 of frame 0 and a template
  // payload can be taken in the first cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      admit_row_q   <= 1'b0;
      admit_frame_q <= 1'b1;
      clear_q       <= 1'b1;
    end else begin
      admit_row_q   <= !row_margin[9] && row_margin != 10'd0
                       && (!next_row[0] || (!binned_margin[8] && binned_margin != 9'd0));
      admit_frame_q <= !frame_margin[9] && frame_margin != 10'd0;
      clear_q       <= corr_next_binned_row == {next_frame, 7'd0};
    end
  end

  // port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_sof   <= 1'b0;
      beat_eol   <= 1'b0;
      beat_pkt   <= 1'b0;
    end else if (!beat_hold) begin
      beat_valid <= pix_valid && pix_ready;
      beat_sof   <= pix_sof;
      beat_eol   <= pix_eol;
      beat_pkt   <= pix_pkt;
    end
  end

  always_ff @(posedge clk) begin
    if (!beat_hold) begin
      beat_data <= pix_data;
    end
  end

  // state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready         <= 1'b1;
      mode          <= IDLE;
      row           <= 8'd0;
      beat          <= 6'd0;
      new_frame     <= 1'b0;
      open          <= 1'b0;
      completing    <= 1'b0;
      tp_count      <= 12'd0;
      in_frame_id   <= 2'd3;
      in_rows_done  <= 9'd0;
      in_last_row   <= 8'd0;
      prev_last_row <= 8'd0;
    end else begin
      ready         <= ready_n;
      mode          <= mode_n;
      row           <= row_n;
      beat          <= beat_n;
      new_frame     <= new_frame_n;
      open          <= open_n;
      completing    <= completing_n;
      tp_count      <= tp_count_n;
      in_frame_id   <= frame_id_n;
      in_rows_done  <= rows_done_n;
      in_last_row   <= last_row_n;
      prev_last_row <= prev_last_n;
    end
  end

  // The register is set during reset and masked by the synchronized reset,
  // so that pix_ready rises in the first cycle after the release.
  assign pix_ready = ready && rst_n;

  assign in_closed = !open;

  // beat stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid     <= 1'b0;
      wr_row       <= 8'd0;
      wr_beat      <= 6'd0;
      bin_frame_id <= 2'd0;
    end else begin
      wr_valid <= emit_pixel;
      if (emit_pixel) begin
        wr_row       <= beat_sof ? 8'd0 : row;
        wr_beat      <= beat_sof ? 6'd0 : beat;
        bin_frame_id <= beat_sof ? in_frame_id + 2'd1 : rows_frame;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit_pixel) begin
      wr_data <= beat_data;
    end
  end

  // completion request and error events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete_valid    <= 1'b0;
      complete_last_row <= 8'd0;
      frame_error       <= 1'b0;
      packet_error      <= 1'b0;
    end else begin
      complete_valid <= trigger;
      if (trigger) begin
        complete_last_row <= in_last_row;
      end
      frame_error  <= frame_error_n;
      packet_error <= packet_error_n;
    end
  end

  // template writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tp_wr_valid     <= 1'b0;
      tp_wr_row       <= 7'd0;
      tp_wr_word      <= 4'd0;
      template_loaded <= 1'b0;
    end else begin
      tp_wr_valid <= emit_template;
      if (emit_template) begin
        tp_wr_row  <= tp_count[11:5];
        tp_wr_word <= tp_count[4:1];
      end
      if (clear_loaded) begin
        template_loaded <= 1'b0;
      end else if (set_loaded) begin
        template_loaded <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store_low) begin
      tp_low <= beat_data;
    end
    if (emit_template) begin
      tp_wr_data <= {beat_data, tp_low};
    end
  end

  // configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending             <= CONFIG_RESET;
      cfg_smooth_en       <= CONFIG_RESET[0];
      cfg_record_en       <= CONFIG_RESET[1];
      cfg_max_shift       <= CONFIG_RESET[7:2];
      cfg_score_threshold <= CONFIG_RESET[31:8];
    end else begin
      if (load_pending) begin
        pending <= beat_data;
      end
      if (load_cfg) begin
        cfg_smooth_en       <= pending[0];
        cfg_record_en       <= pending[1];
        cfg_max_shift       <= pending[7:2];
        cfg_score_threshold <= pending[31:8];
      end
    end
  end

  // invariants
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (!rst_n) !(beat_hold && pix_ready && pix_valid))
    else $error("moco_input: beat taken while the port register holds a beat");
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(handle && !beat_sof && mode == FRAME && beat == 6'd0 && !admit_row_q))
    else $error("moco_input: row started without admission");
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(handle && !beat_sof && mode == TEMPLATE && tp_count == 12'd0 && !clear_q))
    else $error("moco_input: template payload taken before the correlator finished");
  // verilator lint_on SYNCASYNCNET

endmodule
