// Three band slots of seven column pairs, written and read as rings.
// A band's final pairs shift into its slot at position 6, so that column 0
// ends at position 0. The field stream reads position 0 only and turns a slot
// by one column at each read, seven times a row, which brings it home again.
// Slot n holds the bands whose global index is n modulo 3.
module moco_field_slots (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // reservation by the correlator
  input  logic        band_start,
  output logic        slot_free,

  // final values from the band computation
  input  logic        value_valid,
  input  logic [6:0]  value_x,
  input  logic [6:0]  value_y,
  input  logic        value_last,
  input  logic [1:0]  value_frame_id,

  // field stream
  input  logic [2:0]  slot_turn,
  input  logic        band_release,
  output logic [41:0] slot_head,
  output logic [2:0]  slot_final,
  output logic [5:0]  slot_frame_id
);

  logic [1:0] write_slot;
  logic [1:0] release_slot;
  logic [1:0] reserved;
  logic [2:0] slot_write;

  for (genvar s = 0; s < 3; s++) begin : g_slot
    logic [6:0][13:0] column;
    logic             slot_clk;

    assign slot_write[s] = value_valid && write_slot == 2'(s);

    moco_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (slot_write[s] || slot_turn[s]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      for (int i = 0; i < 6; i++) begin
        column[i] <= column[i + 1];
      end
      column[6] <= slot_write[s] ? {value_y, value_x} : column[0];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_final[s]           <= 1'b0;
        slot_frame_id[2*s +: 2] <= 2'd0;
      end else begin
        // no slot in use is written, and a slot is written or read, not both
        assert (!(slot_write[s] && slot_final[s]))
          else $error("moco_field_slots: write into slot %0d in use", s);
        assert (!(slot_write[s] && slot_turn[s]))
          else $error("moco_field_slots: slot %0d written and read", s);
        if (slot_write[s] && value_last) begin
          slot_final[s]           <= 1'b1;
          slot_frame_id[2*s +: 2] <= value_frame_id;
        end else if (band_release && release_slot == 2'(s)) begin
          slot_final[s]           <= 1'b0;
        end
      end
    end

    assign slot_head[14*s +: 14] = column[0];
  end

  // pointers and reservations
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot   <= 2'd0;
      release_slot <= 2'd0;
      reserved     <= 2'd0;
      slot_free    <= 1'b1;
    end else begin
      assert (!(band_start && !slot_free))
        else $error("moco_field_slots: band started without a free slot");
      assert (!(band_release && !slot_final[release_slot]))
        else $error("moco_field_slots: release of a slot not in use");
      if (value_valid && value_last) begin
        write_slot <= (write_slot == 2'd2) ? 2'd0 : write_slot + 2'd1;
      end
      if (band_release) begin
        release_slot <= (release_slot == 2'd2) ? 2'd0 : release_slot + 2'd1;
      end
      if (band_start && !band_release) begin
        reserved  <= reserved + 2'd1;
        slot_free <= reserved != 2'd2;
      end else if (band_release && !band_start) begin
        reserved  <= reserved - 2'd1;
        slot_free <= 1'b1;
      end
    end
  end

endmodule
