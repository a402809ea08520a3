// Row-buffer fetch scheduling of the warp
//
// Decoded beats wait in a look-ahead, oldest first, and the three oldest are
// scheduled; the fourth place only lets a beat enter without waiting for the
// issue decision of the same cycle. Every cycle each
// bank fetches the missing word that is needed soonest, unless that word would
// evict one that an older beat needs, and the bank goes to a queued write
// otherwise. The window tags record the words that the row windows will hold
// once every fetch so far has landed, so the oldest beat leaves for the
// address stage as soon as all its words are there or fetched in that cycle.
module moco_warp_schedule (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             entry_valid,
  output logic             entry_take,
  input  logic [1:0]       entry_frame,
  input  logic [7:0]       entry_base_row,
  input  logic [4:0]       entry_base_word,
  input  logic [5:0]       entry_need,
  input  logic [2:0]       entry_column,
  input  logic [44:0]      entry_taps,

  input  logic             credit,
  output logic             issue,
  output logic [1:0]       next_frame,
  output logic [7:0]       next_row,

  output logic [3:0]       fetch_bank,
  input  logic [3:0]       forced_bank,
  input  logic             write_valid,
  input  logic [1:0]       write_bank,
  input  logic [9:0]       write_address,

  output logic [3:0]       rb_en,
  output logic [3:0]       rb_we,
  output logic [3:0][9:0]  rb_addr,

  output logic [3:0]       landing_valid,
  output logic [3:0]       landing_high,
  output logic [3:0][1:0]  landing_position,

  output logic             beat_valid,
  output logic [1:0]       beat_base,
  output logic [1:0]       beat_place,
  output logic [2:0]       beat_column,
  output logic [44:0]      beat_taps
);

  function automatic logic [1:0] modulo_three(input logic [4:0] value);
    return 2'(value % 5'd3);
  endfunction

  function automatic logic [3:0] third(input logic [4:0] value);
    return 4'(value / 5'd3);
  endfunction

  // look-ahead, entry 0 oldest
  logic [3:0]        ahead_valid;
  logic [3:0][1:0]   ahead_frame;
  logic [3:0][7:0]   ahead_base_row;
  logic [3:0][4:0]   ahead_base_word;
  logic [3:0][5:0]   ahead_need;

  // taps of the look-ahead beats, in order of arrival
  logic [3:0][47:0]  tap_store;
  logic [1:0]        tap_write;
  logic [1:0]        tap_read;

  // frame, row and beat of the oldest beat
  logic [5:0]        next_beat;

  // Window tags: window q holds a row whose two low bits are q, and place p a
  // word w with w mod 3 = p, so the tags keep only the frame with row[7:2],
  // and w / 3.
  logic [3:0]        window_valid;
  logic [3:0][7:0]   window_tag;
  logic [3:0][2:0]   place_valid;
  logic [3:0][2:0][3:0] place_tag;

  // the six words of each beat, row offset major
  logic [17:0]       item_need;
  logic [17:0][9:0]  item_row;
  logic [17:0][4:0]  item_word;
  logic [17:0][1:0]  item_bank;
  logic [17:0]       item_present;
  logic [17:0]       item_blocked;
  logic [17:0]       item_request;

  // presence, from a row match for each beat and window and a word match for
  // each of the beat's two words and window
  logic [2:0][3:0]      row_hit;
  logic [2:0][1:0][3:0] word_hit;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [7:0] same_tag;
      logic [7:0] next_tag;
      same_tag = {ahead_frame[k], ahead_base_row[k][7:2]};
      next_tag = {ahead_frame[k], ahead_base_row[k][7:2] + 6'd1};
      for (int q = 0; q < 4; q++) begin
        if (2'(q) >= ahead_base_row[k][1:0]) begin
          row_hit[k][q] = window_valid[q] && (window_tag[q] == same_tag);
        end else begin
          row_hit[k][q] = window_valid[q] && (window_tag[q] == next_tag);
        end
      end
      for (int m = 0; m < 2; m++) begin
        logic [4:0] word;
        logic [1:0] place;
        word = ahead_base_word[k] + 5'(m);
        place = modulo_three(word);
        for (int q = 0; q < 4; q++) begin
          word_hit[k][m][q] = place_valid[q][place] && (place_tag[q][place] == third(word));
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      for (int j = 0; j < 3; j++) begin
        for (int m = 0; m < 2; m++) begin
          int n;
          logic [1:0] window;
          n = 6 * k + 2 * j + m;
          item_need[n] = ahead_valid[k] && ahead_need[k][2 * j + m];
          item_row[n] = {ahead_frame[k], ahead_base_row[k] + 8'(j)};
          item_word[n] = ahead_base_word[k] + 5'(m);
          item_bank[n] = {item_row[n][0], item_row[n][1] ^ item_word[n][0]};
          window = item_row[n][1:0];
          item_present[n] = row_hit[k][window] && word_hit[k][m][window];
        end
      end
    end
  end

  // A word of a younger beat must not displace a word that an older beat
  // needs: neither another row in the same window, nor another word in the
  // same place of the same row.
  function automatic logic displaces(input logic [9:0] row, input logic [4:0] word,
                                     input logic [9:0] older_row, input logic [4:0] older_word,
                                     input logic [5:0] older_need);
    logic [9:0] distance;
    logic [1:0] row_need;
    logic [4:0] next_word;
    distance = row - older_row;
    next_word = older_word + 5'd1;
    case (distance[1:0])
      2'd0: row_need = older_need[1:0];
      2'd1: row_need = older_need[3:2];
      2'd2: row_need = older_need[5:4];
      default: row_need = 2'b00;
    endcase
    if (distance[9:2] != 8'd0) begin
      return |row_need;
    end
    return (row_need[0] && (modulo_three(word) == modulo_three(older_word)) && (word != older_word))
           || (row_need[1] && (modulo_three(word) == modulo_three(next_word)) && (word != next_word));
  endfunction

  always_comb begin
    for (int n = 0; n < 18; n++) begin
      item_blocked[n] = forced_bank[item_bank[n]];
      for (int k = 0; k < n / 6; k++) begin
        if (ahead_valid[k] && displaces(item_row[n], item_word[n], {ahead_frame[k], ahead_base_row[k]},
                                        ahead_base_word[k], ahead_need[k])) begin
          item_blocked[n] = 1'b1;
        end
      end
      item_request[n] = item_need[n] && !item_present[n] && !item_blocked[n];
    end
  end

  // each bank serves the soonest request
  logic [3:0][17:0]  winner;
  logic [17:0]       item_granted;
  logic [3:0][9:0]   grant_row;
  logic [3:0][4:0]   grant_word;

  always_comb begin
    item_granted = 18'd0;
    for (int b = 0; b < 4; b++) begin
      logic seen;
      seen = 1'b0;
      grant_row[b] = 10'd0;
      grant_word[b] = 5'd0;
      for (int n = 0; n < 18; n++) begin
        winner[b][n] = item_request[n] && (item_bank[n] == 2'(b)) && !seen;
        seen = seen || (item_request[n] && (item_bank[n] == 2'(b)));
        grant_row[b] = grant_row[b] | (winner[b][n] ? item_row[n] : 10'd0);
        grant_word[b] = grant_word[b] | (winner[b][n] ? item_word[n] : 5'd0);
      end
      fetch_bank[b] = |winner[b];
      item_granted = item_granted | winner[b];
    end
  end

  // Issue of the oldest beat, once its words are in or fetched now. The first
  // beat of a row also waits until the look-ahead behind it is full, unless
  // nothing follows, so that a row starts with the whole two-beat look-ahead.
  logic complete;
  logic started;

  assign complete = &(~item_need[5:0] | item_present[5:0] | item_granted[5:0]);
  assign started = ahead_valid[2] || !(entry_valid || ahead_valid[3]) || (next_beat != 6'd0);
  assign issue = ahead_valid[0] && complete && credit && started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_frame <= 2'd0;
      next_row <= 8'd0;
      next_beat <= 6'd0;
    end else if (issue) begin
      next_beat <= next_beat + 6'd1;
      if (next_beat == 6'd63) begin
        next_row <= next_row + 8'd1;
        if (next_row == 8'd255) begin
          next_frame <= next_frame + 2'd1;
        end
      end
    end
  end

  logic [2:0] kept;

  assign entry_take = entry_valid && !ahead_valid[3];
  assign kept = 3'(ahead_valid[0]) + 3'(ahead_valid[1]) + 3'(ahead_valid[2]) + 3'(ahead_valid[3]) - 3'(issue);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_valid <= 4'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        ahead_valid[k] <= (3'(k) < kept) || (entry_take && (3'(k) == kept));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (entry_take && (3'(k) == kept)) begin
        ahead_frame[k] <= entry_frame;
        ahead_base_row[k] <= entry_base_row;
        ahead_base_word[k] <= entry_base_word;
        ahead_need[k] <= entry_need;
      end else if (issue && k < 3) begin
        ahead_frame[k] <= ahead_frame[k + 1];
        ahead_base_row[k] <= ahead_base_row[k + 1];
        ahead_base_word[k] <= ahead_base_word[k + 1];
        ahead_need[k] <= ahead_need[k + 1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_write <= 2'd0;
      tap_read <= 2'd0;
    end else begin
      tap_write <= tap_write + 2'(entry_take);
      tap_read <= tap_read + 2'(issue);
    end
  end

  always_ff @(posedge clk) begin
    if (entry_take) begin
      tap_store[tap_write] <= {entry_column, entry_taps};
    end
  end

  // Window tags follow the grants. A window keeps no tag of a frame three
  // frames back, so that the two-bit frame number never aliases.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 4'd0;
      place_valid <= '0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        logic       low_hit;
        logic       high_hit;
        logic [7:0] tag;
        logic       retag;
        low_hit = fetch_bank[2 * (q % 2)] && (grant_row[2 * (q % 2)][1] == 1'(q / 2));
        high_hit = fetch_bank[2 * (q % 2) + 1] && (grant_row[2 * (q % 2) + 1][1] == 1'(q / 2));
        tag = low_hit ? grant_row[2 * (q % 2)][9:2] : grant_row[2 * (q % 2) + 1][9:2];
        retag = !window_valid[q] || (window_tag[q] != tag);
        if (low_hit || high_hit) begin
          window_valid[q] <= 1'b1;
          window_tag[q] <= tag;
          for (int p = 0; p < 3; p++) begin
            if (low_hit && (modulo_three(grant_word[2 * (q % 2)]) == 2'(p))) begin
              place_valid[q][p] <= 1'b1;
              place_tag[q][p] <= third(grant_word[2 * (q % 2)]);
            end else if (high_hit && (modulo_three(grant_word[2 * (q % 2) + 1]) == 2'(p))) begin
              place_valid[q][p] <= 1'b1;
              place_tag[q][p] <= third(grant_word[2 * (q % 2) + 1]);
            end else if (retag) begin
              place_valid[q][p] <= 1'b0;
            end
          end
        end else if (entry_take && (window_tag[q][7:6] == entry_frame + 2'd1)) begin
          window_valid[q] <= 1'b0;
        end
      end
    end
  end

  // memory ports, fetches first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_en <= 4'd0;
      rb_we <= 4'd0;
      landing_valid <= 4'd0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        logic writing;
        writing = write_valid && (write_bank == 2'(b));
        rb_en[b] <= fetch_bank[b] || writing;
        rb_we[b] <= writing;
        landing_valid[b] <= fetch_bank[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      rb_addr[b] <= fetch_bank[b] ? {grant_row[b][6:1], grant_word[b][4:1]} : write_address;
      landing_high[b] <= grant_row[b][1];
      landing_position[b] <= modulo_three(grant_word[b]);
    end
  end

  // address stage of the issued beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    beat_base <= ahead_base_row[0][1:0];
    beat_place <= modulo_three(ahead_base_word[0]);
    {beat_column, beat_taps} <= tap_store[tap_read];
  end

  // a write never meets a fetch on its bank
  assert property (@(posedge clk) (rb_en & rb_we & landing_valid) == 4'd0);

endmodule
