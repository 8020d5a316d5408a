// Frame reorder buffer and slot dispatch.
// Samples arrive as A0 A1 A2 A3 B0 B1 B2 B3 and leave as the pairs A0 B0 A1 B1
// A2 B2 A3 B3 in eight consecutive slots, starting the cycle after B3 lands.
// A frame that would start an odd number of cycles after one whose write-backs
// are still due waits one cycle, so the coefficient bank's reads and writes
// never meet whatever gaps lie between the groups. The next frame can fill
// while one waits, so both the A and the B entries are double buffered.
module yotei_eq_reorder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,

  input  logic        in_valid,
  input  logic        in_frame,
  input  logic [15:0] in_data,
  input  logic [5:0]  in_bin,

  output logic        slot_valid,
  output logic [1:0]  slot_track,
  output logic        slot_second,
  output logic [15:0] slot_sample,

  output logic        read_request,
  output logic [1:0]  read_track,
  output logic [5:0]  read_bin,

  output logic        dispatching
);

  // Frame fill
  logic       fill_active;
  logic [2:0] fill_index;
  logic       write_bank;
  logic       take;
  logic [2:0] write_index;
  logic       frame_done;

  assign take = enable && in_valid && (in_frame || fill_active);
  assign write_index = in_frame ? 3'd0 : fill_index;
  assign frame_done = take && write_index == 3'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_active <= 1'b0;
      fill_index <= 3'd0;
      write_bank <= 1'b0;
    end else begin
      if (!enable) begin
        fill_active <= 1'b0;
      end else if (take) begin
        fill_active <= !frame_done;
        fill_index <= write_index + 3'd1;
      end
      if (frame_done) begin
        write_bank <= !write_bank;
      end
    end
  end

  // Sample entries
  logic [15:0] a_entry [2][4];
  logic [15:0] b_entry [2][4];
  logic [5:0]  b_bin [2][4];

  for (genvar bank = 0; bank < 2; bank++) begin : g_a_bank
    for (genvar track = 0; track < 4; track++) begin : g_a_track
      logic entry_clk;

      yotei_clock_gate u_gate (
        .clk         (clk),
        .enable      (take && write_index == 3'(track) && write_bank == 1'(bank)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      logic [15:0] entry_q;

      always_ff @(posedge entry_clk) begin
        entry_q <= in_data;
      end

      assign a_entry[bank][track] = entry_q;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_b_bank
    for (genvar track = 0; track < 4; track++) begin : g_b_track
      logic entry_clk;

      yotei_clock_gate u_gate (
        .clk         (clk),
        .enable      (take && write_index == 3'(track + 4) && write_bank == 1'(bank)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      logic [15:0] entry_q;
      logic [5:0]  bin_q;

      always_ff @(posedge entry_clk) begin
        entry_q <= in_data;
        bin_q <= in_bin;
      end

      assign b_entry[bank][track] = entry_q;
      assign b_bin[bank][track] = bin_q;
    end
  end

  // Dispatch
  // start_age counts the cycles since the last frame started, up to 15. The
  // last write-back of a frame is at its slot 13, so a frame done at an even
  // age up to 12 would start an odd number of cycles after a frame whose
  // write-backs can still meet its reads, and it waits a cycle. write_bank
  // has toggled by then, so the waiting frame's bank is its inverse.
  logic [3:0] start_age;
  logic       start_now;
  logic       start_waiting;
  logic       dispatch_active;
  logic [2:0] dispatch_slot;
  logic       dispatch_bank;
  logic [1:0] dispatch_track;
  logic       frame_next;

  assign start_now = frame_done && !(start_age <= 4'd12 && !start_age[0]);
  assign frame_next = dispatch_active && dispatch_slot != 3'd7;
  assign dispatch_track = dispatch_slot[2:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_age <= 4'd15;
      start_waiting <= 1'b0;
      dispatch_active <= 1'b0;
      dispatch_slot <= 3'd0;
      dispatch_bank <= 1'b0;
    end else begin
      start_waiting <= frame_done && !start_now;
      dispatch_active <= start_now || start_waiting || frame_next;
      if (start_now || start_waiting) begin
        start_age <= 4'd0;
      end else if (start_age != 4'd15) begin
        start_age <= start_age + 4'd1;
      end
      if (start_now) begin
        dispatch_slot <= 3'd0;
        dispatch_bank <= write_bank;
      end else if (start_waiting) begin
        dispatch_slot <= 3'd0;
        dispatch_bank <= !write_bank;
      end else if (dispatch_active) begin
        dispatch_slot <= dispatch_slot + 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_track <= 2'd0;
      slot_second <= 1'b0;
    end else begin
      slot_valid <= dispatch_active;
      slot_track <= dispatch_track;
      slot_second <= dispatch_slot[0];
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch_slot[0]) begin
      slot_sample <= b_entry[dispatch_bank][dispatch_track];
    end else begin
      slot_sample <= a_entry[dispatch_bank][dispatch_track];
    end
  end

  // The coefficient read of a track is set up while its sample A is being
  // dispatched, with the bin that arrived with sample B.
  assign read_request = dispatch_active && !dispatch_slot[0];
  assign read_track = dispatch_track;
  assign read_bin = b_bin[dispatch_bank][dispatch_track];

  assign dispatching = dispatch_active || start_waiting;

endmodule
