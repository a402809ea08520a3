`timescale 1ns/1ps

// moco with rst_n or rec_rst_n asserted just before a clk edge at which the record FIFO takes a record
module moco_rdc_tb;

  localparam real ClkPeriodNs = 9.708;
  localparam real RecPeriodNs = 20.0;
  localparam real RecPhaseNs = 3.1;
  localparam real AheadNs = 0.1;
  localparam real PulseNs = 0.05;
  localparam int PowerUpCycles = 16;
  localparam int ResetCycles = 8;
  localparam int RecResetCycles = 4;
  localparam int StimWords = 1 << 15;
  localparam int RecWords = 1 << 8;
  localparam int OutWords = 1 << 15;
  localparam int BandRecords = 14;
  localparam int BandsChecked = 2;
  localparam int RowBeats = 64;

  // The warp takes output rows 0 to 64 from the field of bands 0 and 1 alone.
  localparam int RowsChecked = 65;
  localparam longint CycleLimit = 600000;
  localparam int DrainCycles = 64;
  localparam int MaxReports = 20;

  // The rec_clk side learns of a rst_n through its status bit, which may be
  // set up to three clk edges after the assertion (two rec_clk edges), and a
  // two-stage synchronizer whose first stage may resolve late (three more).
  // Until then it may load records of before the reset from the FIFO, and a
  // record loaded at rec_clk edge n after the assertion goes out at n + 1.
  localparam int LateEdges = 6;

  // After a rec_rst_n the clk side may take records into the FIFO until its
  // own copy of the reset acts. Through a two-stage synchronizer whose first
  // stage resolves late that is after the third clk edge, so the records of
  // the first three edges can be lost without being counted.
  localparam int TakeEdges = 3;

  localparam logic [7:0] OpIdle = 8'h10;
  localparam logic [7:0] OpPacing = 8'h11;
  localparam logic [7:0] OpEnd = 8'hFF;

  // ports
  logic clk;
  logic rst_n;
  logic rec_clk;
  logic rec_rst_n;
  logic pix_valid;
  wire pix_ready;
  logic [31:0] pix_data;
  logic pix_sof;
  logic pix_eol;
  logic pix_pkt;
  wire out_valid;
  wire [31:0] out_data;
  wire out_sof;
  wire out_eol;
  wire rec_valid;
  logic rec_ready;
  wire [31:0] rec_data;
  wire rec_last;
  wire [7:0] scan_out;

  moco dut (
    .clk(clk),
    .rst_n(rst_n),
    .rec_clk(rec_clk),
    .rec_rst_n(rec_rst_n),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .pix_sof(pix_sof),
    .pix_eol(pix_eol),
    .pix_pkt(pix_pkt),
    .out_valid(out_valid),
    .out_ready(1'b1),
    .out_data(out_data),
    .out_sof(out_sof),
    .out_eol(out_eol),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data),
    .rec_last(rec_last),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // run settings
  string case_folder;
  string reset_name;
  int offer_number;
  bit pixel_reset;
  bit pulse;

  // case files
  logic [39:0] stim_before [StimWords];
  logic [39:0] stim_after [StimWords];
  logic [39:0] rec_before [RecWords];
  logic [39:0] rec_after [RecWords];
  logic [39:0] out_before [OutWords];
  logic [39:0] out_after [OutWords];
  int before_records;
  int after_records;
  int before_beats;
  int after_beats;

  // run state
  longint cycle;
  bit powered;
  bit asserted;
  bit released;
  bit done;
  bit rows_done;
  bit run_over;
  int record_errors;
  int output_errors;
  int bench_errors;

  // records offered to the FIFO, as {rec_wr_last, rec_wr_data}, with their clk edge
  longint offer_cycle [$];
  logic [24:0] offer_word [$];
  int before_offers;
  longint first_edge;

  // record port
  bit port_valid_at;
  logic [32:0] port_word_at;
  int rec_edges;
  bit port_unknown;
  int delivered_before;
  int late_before;
  int reported_before;
  int delivered_after;
  bit after_started;
  int next_index;
  int band_ends_left;
  int first_dropped = -1;
  string first_bounds = "none";

  // output port
  bit out_unknown;
  int compared_before;
  int compared_after;

  // late first stage of the band unit's reset, see moco_rdc_late_stage
  bit late_stage_armed;
  int retime_instances;
  bit late_stage_found;
  bit late_stage_applied;

  // clocks
  initial begin
    clk = 1'b0;
    forever #(ClkPeriodNs / 2.0) clk = ~clk;
  end

  initial begin
    rec_clk = 1'b0;
    #(RecPhaseNs);
    forever #(RecPeriodNs / 2.0) rec_clk = ~rec_clk;
  end

  // reports
  function automatic void record_error(string message);
    record_errors++;
    if (record_errors <= MaxReports)
      $display("moco_rdc_tb: FAIL record: %s (%0.3f ns)", message, $realtime);
  endfunction

  function automatic void output_error(string message);
    output_errors++;
    if (output_errors <= MaxReports)
      $display("moco_rdc_tb: FAIL output: %s (%0.3f ns)", message, $realtime);
  endfunction

  function automatic void bench_error(string message);
    bench_errors++;
    $display("moco_rdc_tb: FAIL bench: %s (%0.3f ns)", message, $realtime);
  endfunction

  function automatic string describe(logic [32:0] word);
    return $sformatf("%h (frame %0d band %0d column %0d %s, rec_last %b, dropped %0d)", word[31:0], word[23:17],
                     word[13:11], word[10:8], word[7] ? "dy" : "dx", word[32], word[31:24]);
  endfunction

  function automatic bit same_record(logic [32:0] word, logic [39:0] expected);
    return expected[39:32] <= 8'h01 && word[32] === expected[32] && word[23:0] === expected[23:0];
  endfunction

  function automatic int saturated(int count);
    return (count > 255) ? 255 : count;
  endfunction

  // case files
  function automatic bit file_exists(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  function automatic int records_in(ref logic [39:0] words [RecWords], input string path);
    for (int i = 0; i < RecWords; i++) begin
      if (words[i][39:32] == OpEnd)
        return i;
      if (words[i][39:32] > 8'h01 || $isunknown(words[i])) begin
        bench_error($sformatf("%s word %0d is neither a record nor the end", path, i));
        return 0;
      end
    end
    bench_error($sformatf("%s has no end word", path));
    return 0;
  endfunction

  function automatic int beats_in(ref logic [39:0] words [OutWords], input string path);
    for (int i = 0; i < OutWords; i++) begin
      if (words[i][39:32] == OpEnd)
        return i;
      if (words[i][39:32] > 8'h03 || $isunknown(words[i])) begin
        bench_error($sformatf("%s word %0d is neither an output beat nor the end", path, i));
        return 0;
      end
    end
    bench_error($sformatf("%s has no end word", path));
    return 0;
  endfunction

  function automatic bit stim_complete(ref logic [39:0] words [StimWords], input string path);
    for (int i = 0; i < StimWords; i++) begin
      if ($isunknown(words[i]))
        break;
      if (words[i][39:32] == OpEnd)
        return 1'b1;
    end
    bench_error($sformatf("%s has no end word", path));
    return 1'b0;
  endfunction

  function automatic bit load_case();
    string paths [6];
    if (!$value$plusargs("case=%s", case_folder))
      case_folder = "build/rdc/case";
    if (!$value$plusargs("reset=%s", reset_name))
      reset_name = "rst_n";
    if (!$value$plusargs("offer=%d", offer_number))
      offer_number = 8;
    if (reset_name != "rst_n" && reset_name != "rec_rst_n" && reset_name != "rst_n_pulse") begin
      bench_error($sformatf("+reset=%s is none of rst_n, rst_n_pulse and rec_rst_n", reset_name));
      return 1'b0;
    end
    if (offer_number < 1 || offer_number > 2 * BandRecords) begin
      bench_error($sformatf("+offer=%0d lies outside the first two bands", offer_number));
      return 1'b0;
    end
    pulse = reset_name == "rst_n_pulse";
    pixel_reset = reset_name != "rec_rst_n";
    rows_done = !pixel_reset;

    paths = '{{case_folder, "/before/stim.hex"}, {case_folder, "/before/exp_rec.hex"},
              {case_folder, "/after/stim.hex"}, {case_folder, "/after/exp_rec.hex"},
              {case_folder, "/before/exp_out.hex"}, {case_folder, "/after/exp_out.hex"}};
    foreach (paths[i]) begin
      if (!file_exists(paths[i])) begin
        bench_error($sformatf("no case file %s", paths[i]));
        return 1'b0;
      end
    end
    foreach (stim_before[i]) begin
      stim_before[i] = 'x;
      stim_after[i] = 'x;
    end
    foreach (rec_before[i]) begin
      rec_before[i] = 'x;
      rec_after[i] = 'x;
    end
    foreach (out_before[i]) begin
      out_before[i] = 'x;
      out_after[i] = 'x;
    end
    $readmemh(paths[0], stim_before);
    $readmemh(paths[1], rec_before);
    $readmemh(paths[2], stim_after);
    $readmemh(paths[3], rec_after);
    $readmemh(paths[4], out_before);
    $readmemh(paths[5], out_after);
    before_records = records_in(rec_before, paths[1]);
    after_records = records_in(rec_after, paths[3]);
    before_beats = beats_in(out_before, paths[4]);
    after_beats = beats_in(out_after, paths[5]);
    return stim_complete(stim_before, paths[0]) && stim_complete(stim_after, paths[2]) &&
           before_records >= 3 * BandRecords && after_records >= BandsChecked * BandRecords &&
           after_beats >= RowsChecked * RowBeats;
  endfunction

  // stimulus
  function automatic bit cut_by_reset(bit early);
    return early && pixel_reset && asserted;
  endfunction

  task automatic offer_beat(logic [2:0] flags, logic [31:0] data, bit early);
    bit taken;
    pix_valid = 1'b1;
    pix_data = data;
    pix_sof = flags[0];
    pix_eol = flags[1];
    pix_pkt = flags[2];
    do begin
      taken = pix_ready === 1'b1;
      @(negedge clk);
    end while (!taken && !cut_by_reset(early));
    pix_valid = 1'b0;
  endtask

  task automatic play(bit early);
    logic [39:0] word;
    for (int position = 0; position < StimWords; position++) begin
      word = early ? stim_before[position] : stim_after[position];
      if (word[39:32] == OpEnd || cut_by_reset(early))
        return;
      if (word[39:32] <= 8'h07)
        offer_beat(word[34:32], word[31:0], early);
      else if (word[39:32] == OpIdle)
        repeat (word[31:0]) @(negedge clk);
      else if (word[39:32] != OpPacing) begin
        bench_error($sformatf("stimulus word %0d has the opcode %h", position, word[39:32]));
        return;
      end
    end
  endtask

  initial begin : driver
    rst_n = 1'b0;
    rec_rst_n = 1'b0;
    rec_ready = 1'b1;
    pix_valid = 1'b0;
    pix_data = 32'd0;
    pix_sof = 1'b0;
    pix_eol = 1'b0;
    pix_pkt = 1'b0;
    if (!load_case()) begin
      finish_run();
    end

    // power-up, both resets across several edges of each clock
    repeat (PowerUpCycles) @(negedge clk);
    rst_n = 1'b1;
    rec_rst_n = 1'b1;
    powered = 1'b1;
    repeat (3) @(negedge clk);

    play(1'b1);
    if (pixel_reset) begin
      wait (released);
      repeat (3) @(negedge clk);
      play(1'b0);
    end
  end

  // The reset falls AheadNs before the clk edge of the chosen offer. A
  // rec_clk edge in the same time step would make the injection rule blind.
  // A pulse rises again PulseNs later, still before that edge.
  initial begin : assertion
    real since;
    real half;
    wait (powered);
    forever begin
      @(negedge clk);
      if (offer_word.size() == offer_number - 1 && dut.rec_wr_valid === 1'b1)
        break;
    end
    #(ClkPeriodNs / 2.0 - AheadNs);

    half = RecPeriodNs / 2.0;
    since = $realtime - RecPhaseNs;
    since = since - half * $floor(since / half);
    if (since < 0.0005 || half - since < 0.0005)
      bench_error("the assertion falls on a rec_clk edge");

    first_edge = cycle + 1;
    port_valid_at = rec_valid === 1'b1;
    port_word_at = {rec_last, rec_data};
    moco_rdc_pkg::reset_time = $realtime;
    if (pixel_reset)
      rst_n = 1'b0;
    else
      rec_rst_n = 1'b0;
    asserted = 1'b1;
    late_stage_armed = pulse;
    $display("moco_rdc_tb: %s asserted at %0.3f ns, %0.1f ns before the clk edge of offer %0d (write pointer %0d to %0d)",
             reset_name, $realtime, AheadNs, offer_number, (offer_number - 1) % 32, offer_number % 32);
    if (port_valid_at)
      $display("moco_rdc_tb: record on the port at the assertion: %s", describe(port_word_at));

    if (pulse) begin
      #(PulseNs);
      rst_n = 1'b1;
      $display("moco_rdc_tb: rst_n high again at %0.3f ns, before the clk edge", $realtime);
      repeat (ResetCycles) @(negedge clk);
      before_offers = offer_word.size();
    end else if (pixel_reset) begin
      repeat (ResetCycles) @(negedge clk);
      before_offers = offer_word.size();
      rst_n = 1'b1;
    end else begin
      repeat (RecResetCycles) @(negedge rec_clk);
      rec_rst_n = 1'b1;
    end
    released = 1'b1;
    $display("moco_rdc_tb: %s released at %0.3f ns, %0d records offered so far", reset_name, $realtime, offer_word.size());
  end

  // output port, always ready
  always @(posedge clk) begin
    if (powered && !run_over) begin
      if ($isunknown(out_valid)) begin
        if (!out_unknown)
          output_error("out_valid is unknown");
        out_unknown = 1'b1;
      end else begin
        out_unknown = 1'b0;
        if (out_valid)
          take_beat({out_eol, out_sof, out_data});
      end
    end
  end

  // Beats from the assertion of a rst_n on are those of the new frame, from
  // its first. Every other beat continues the frame of before.
  function automatic void take_beat(logic [33:0] beat);
    bit after;
    int index;
    int count;
    logic [39:0] expected;

    after = pixel_reset && asserted;
    index = after ? compared_after : compared_before;
    count = after ? after_beats : before_beats;
    expected = after ? out_after[index] : out_before[index];
    if (index >= count)
      output_error($sformatf("output beat %0d %s the reset is past the model's %0d", index,
                             after ? "after" : "before", count));
    else if (beat !== expected[33:0])
      output_error($sformatf("output beat %0d %s the reset (row %0d beat %0d) is eol %b sof %b data %h, the model's is eol %b sof %b data %h",
                             index, after ? "after" : "before", index / RowBeats, index % RowBeats, beat[33], beat[32],
                             beat[31:0], expected[33], expected[32], expected[31:0]));
    if (after) begin
      compared_after++;
      if (compared_after == RowsChecked * RowBeats) begin
        $display("moco_rdc_tb: output rows 0 to %0d after the reset compared", RowsChecked - 1);
        rows_done = 1'b1;
      end
    end else begin
      compared_before++;
    end
  endfunction

  // offers, on the net between the shift-field and record units
  always @(posedge clk) begin
    logic [24:0] word;
    logic [39:0] expected;
    int index;
    cycle++;
    if (powered && !run_over) begin
      if ($isunknown(dut.rec_wr_valid)) begin
        record_error("rec_wr_valid is unknown at a clk edge");
      end else if (dut.rec_wr_valid) begin
        word = {dut.rec_wr_last, dut.rec_wr_data};
        offer_cycle.push_back(cycle);
        offer_word.push_back(word);
        if (pixel_reset && released) begin
          index = offer_word.size() - 1 - before_offers;
          expected = rec_after[index];
        end else begin
          index = offer_word.size() - 1;
          expected = rec_before[index];
        end
        if (!same_record({word[24], 8'd0, word[23:0]}, expected))
          record_error($sformatf("offer %0d %s is %b %h, the model's record is %h", index,
                                 (pixel_reset && released) ? "after the reset" : "before the reset",
                                 word[24], word[23:0], expected));
      end
    end
    if (cycle > CycleLimit && !run_over) begin
      bench_error($sformatf("time-out after %0d clk cycles: %0d records offered, %0d delivered before and %0d after the reset, %0d output beats after it",
                            cycle, offer_word.size(), delivered_before, delivered_after, compared_after));
      finish_run();
    end
  end

  // record port
  always @(posedge rec_clk) begin
    if (asserted)
      rec_edges++;
    if (powered && !run_over) begin
      if ($isunknown(rec_valid)) begin
        if (!port_unknown)
          record_error("rec_valid is unknown");
        port_unknown = 1'b1;
      end else begin
        port_unknown = 1'b0;
        if (rec_valid && rec_ready)
          take_record({rec_last, rec_data});
      end
      if (rec_valid === 1'b0 && pixel_reset && asserted && rec_edges == 1 && port_valid_at)
        record_error($sformatf("the record on the port at the assertion was withdrawn: %s", describe(port_word_at)));
    end
  end

  function automatic void take_before(logic [32:0] word);
    if (!same_record(word, rec_before[delivered_before]))
      record_error($sformatf("record %0d before the reset is %s, expected %h", delivered_before, describe(word),
                             rec_before[delivered_before]));
    if (word[31:24] !== 8'd0)
      record_error($sformatf("record %0d before the reset reports %0d dropped with nothing lost", delivered_before,
                             word[31:24]));
    if (!$isunknown(word[31:24]))
      reported_before += int'(word[31:24]);
    delivered_before++;
  endfunction

  function automatic void take_record(logic [32:0] word);
    if ($isunknown(word))
      record_error($sformatf("record with unknown bits: rec_last %b, rec_data %h", word[32], word[31:0]));
    if (!asserted)
      take_before(word);
    else if (pixel_reset)
      take_after_reset(word);
    else
      take_after_rec_reset(word);
  endfunction

  // After rst_n: the record on the port, then records of before that the
  // rec_clk side loaded before it saw the reset, then those of after.
  function automatic void take_after_reset(logic [32:0] word);
    logic [39:0] expected;
    int lost;

    if (!after_started && rec_edges == 1) begin
      if (!port_valid_at || word !== port_word_at)
        record_error($sformatf("record %s taken at the first rec_clk edge after the assertion, not the one on the port",
                               describe(word)));
      $display("moco_rdc_tb: record on the port at the assertion delivered: %s", describe(word));
      take_before(word);
      return;
    end
    if (!after_started && rec_edges <= LateEdges && same_record(word, rec_before[delivered_before])) begin
      $display("moco_rdc_tb: record %0d from before the reset delivered at rec_clk edge %0d after the assertion: %s",
               delivered_before, rec_edges, describe(word));
      late_before++;
      take_before(word);
      return;
    end

    expected = rec_after[delivered_after];
    if (!released || delivered_after >= after_records || !same_record(word, expected))
      record_error($sformatf("record %0d after the reset is %s, expected %h", delivered_after, describe(word), expected));
    if (!after_started) begin
      lost = before_offers - delivered_before - reported_before;
      first_dropped = $isunknown(word[31:24]) ? -1 : int'(word[31:24]);
      first_bounds = $sformatf("%0d", saturated(lost));
      $display("moco_rdc_tb: first record after rst_n reports %0d dropped: %0d offered before the reset, %0d delivered, %0d lost",
               word[31:24], before_offers, delivered_before, lost);
      if (lost < 0 || $isunknown(word[31:24]) || int'(word[31:24]) != saturated(lost))
        record_error($sformatf("the first record after rst_n reports %0d dropped, not the %0d lost", word[31:24], lost));
    end else if (word[31:24] !== 8'd0) begin
      record_error($sformatf("record %0d after the reset reports %0d dropped with nothing lost", delivered_after,
                             word[31:24]));
    end
    after_started = 1'b1;
    delivered_after++;
    if (delivered_after == BandsChecked * BandRecords) begin
      if (!word[32])
        record_error("the last record of the checked bands does not have rec_last");
      done = 1'b1;
    end
  endfunction

  // After rec_rst_n: the FIFO restarts empty, and the first record counts the
  // offers that it could not take.
  function automatic void take_after_rec_reset(logic [32:0] word);
    int found;
    int lower;
    int upper;

    if (!released) begin
      record_error($sformatf("record %s delivered during rec_rst_n", describe(word)));
      return;
    end
    if (!after_started) begin
      found = -1;
      for (int i = delivered_before; i < offer_word.size(); i++) begin
        if (offer_word[i] === {word[32], word[23:0]}) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        record_error($sformatf("record %s after rec_rst_n is none of the records offered since the last one delivered",
                               describe(word)));
        return;
      end
      if (offer_cycle[found] < first_edge)
        record_error($sformatf("offer %0d, made before the assertion, is delivered after rec_rst_n", found));
      lower = 0;
      upper = 0;
      for (int i = 0; i < found; i++) begin
        if (offer_cycle[i] >= first_edge + TakeEdges)
          lower++;
        if (offer_cycle[i] >= first_edge)
          upper++;
      end
      first_dropped = $isunknown(word[31:24]) ? -1 : int'(word[31:24]);
      first_bounds = $sformatf("%0d to %0d", saturated(lower), saturated(upper));
      $display("moco_rdc_tb: first record after rec_rst_n is offer %0d and reports %0d dropped, bounds %0d to %0d",
               found, word[31:24], lower, upper);
      if ($isunknown(word[31:24]) || int'(word[31:24]) < saturated(lower) || int'(word[31:24]) > saturated(upper))
        record_error($sformatf("the first record after rec_rst_n reports %0d dropped, outside %0d to %0d", word[31:24],
                               lower, upper));
      next_index = found;
      band_ends_left = (word[10:7] == 4'd0) ? BandsChecked : BandsChecked + 1;
      after_started = 1'b1;
    end else if (word[31:24] !== 8'd0) begin
      record_error($sformatf("record %0d reports %0d dropped with nothing lost", next_index, word[31:24]));
    end

    if (!same_record(word, rec_before[next_index]))
      record_error($sformatf("record %0d after rec_rst_n is %s, expected %h", next_index, describe(word),
                             rec_before[next_index]));
    next_index++;
    delivered_after++;
    if (word[32]) begin
      band_ends_left--;
      if (band_ends_left == 0)
        done = 1'b1;
    end
  endfunction

  // end of the run
  initial begin : drain
    wait (done && rows_done);
    repeat (DrainCycles) @(negedge rec_clk);
    finish_run();
  end

  function automatic void finish_run();
    int failures;
    if (run_over)
      return;
    run_over = 1'b1;
    for (int group = 0; group < 4; group++) begin
      if (moco_rdc_pkg::watched[group] == 0)
        bench_error($sformatf("no register of u_record is named like %s", moco_rdc_pkg::group_names[group]));
    end
    if (!asserted)
      bench_error($sformatf("%s was never asserted: offer %0d did not come", reset_name, offer_number));
    if (!done && bench_errors == 0)
      bench_error("the run ended before the records it checks came out");
    if (!rows_done && bench_errors == 0)
      bench_error("the run ended before the output rows it checks came out");
    if (pulse && retime_instances > 0 && !late_stage_found)
      bench_error("the RTL has a moco_reset_retime, but none named u_record_reset_sync to resolve late");
    if (pulse && late_stage_found && asserted && !late_stage_applied)
      bench_error("u_record_reset_sync.stage1 did not keep its old value for one edge and then fall");
    if (pulse && retime_instances == 0)
      $display("moco_rdc_tb: the RTL has no moco_reset_retime, so the pulse acts alone");

    $display("moco_rdc_tb: watched registers: %0d write_pointer, %0d write_gray, %0d dropped, %0d fifo_word",
             moco_rdc_pkg::watched[0], moco_rdc_pkg::watched[1], moco_rdc_pkg::watched[2], moco_rdc_pkg::watched[3]);
    failures = record_errors + output_errors + bench_errors + moco_rdc_pkg::unknowns;
    $display("%s reset=%s offer=%0d cycles=%0d offers=%0d delivered_before=%0d late=%0d after=%0d first_dropped=%0d expected=%s beats_before=%0d beats_after=%0d injections=%0d x_clock=%0d unknowns=%0d record_errors=%0d output_errors=%0d bench_errors=%0d",
             (failures == 0) ? "RDC PASS" : "RDC FAIL", reset_name, offer_number, cycle, offer_word.size(),
             delivered_before, late_before, delivered_after, first_dropped, first_bounds, compared_before, compared_after,
             moco_rdc_pkg::injections, moco_rdc_pkg::clock_captures, moco_rdc_pkg::unknowns, record_errors, output_errors,
             bench_errors);
    if (failures != 0)
      $fatal(1, "moco_rdc_tb: %s at offer %0d failed", reset_name, offer_number);
    $finish;
  endfunction

endmodule

// rst_n_sync falls after the synchronizer's clear-to-Q and bypass
// multiplexer, so when rst_n falls just before a clk edge the retiming's
// first stage can miss the edge or go metastable and keep its old value.
// The RTL stage takes the new value at once, so in a rst_n_pulse run the
// stage1 of u_record_reset_sync is forced to its old value from the
// assertion to the next falling edge. The module is bound into every RTL
// moco_reset_retime and acts only in that instance.
module moco_rdc_late_stage;

  localparam string Target = "moco_rdc_tb.dut.u_record_reset_sync.late_stage";

  logic kept;

  initial begin
    moco_rdc_tb.retime_instances++;
    if ($sformatf("%m") == Target) begin
      moco_rdc_tb.late_stage_found = 1'b1;
      wait (moco_rdc_tb.late_stage_armed);
      kept = moco_reset_retime.stage1;
      force moco_reset_retime.stage1 = kept;
      @(posedge moco_reset_retime.clk);
      @(negedge moco_reset_retime.clk);
      release moco_reset_retime.stage1;
      $display("rdc: u_record_reset_sync.stage1 kept %b at the clk edge after the assertion, input %b at %0.3f ns",
               kept, moco_reset_retime.rst_n, $realtime);

      // the new value at the next edge
      @(negedge moco_reset_retime.clk);
      moco_rdc_tb.late_stage_applied = kept === 1'b1 && moco_reset_retime.stage1 === 1'b0;
    end
  end

endmodule

bind moco_reset_retime moco_rdc_late_stage late_stage ();
