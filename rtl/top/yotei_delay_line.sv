// Leading-row delay line and lane distribution to the partitions.
// The leading samples of a valid group are gathered and written as one
// 128-bit word across two 256x64 macros in the group's last cycle, and the
// word D groups older is read in the next cycle, so D = 0 returns the word
// just written. The read word is captured and sent out lane by lane four
// cycles later, next to the trailing samples, which pass a fixed pipeline of
// matching length. A gap is never written and leaves every pointer as it is.
module yotei_delay_line (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset_early_n,
  input  logic         scan_mode,
  input  logic         scan_en,

  input  logic [63:0]  smp_data,
  input  logic [1:0]   smp_phase,
  input  logic         smp_valid,

  input  logic         enable,
  input  logic         lead_row,
  input  logic [7:0]   delay,
  input  logic         mbist_busy,

  input  logic         bist_select,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [7:0]   bist_address,
  input  logic [63:0]  bist_write_data,
  output logic [127:0] bist_read_data,

  output logic         group_first,
  output logic         position_latch,
  output logic [1:0]   bin_phase,

  output logic [63:0]  lane_data,
  output logic         lane_valid,
  output logic         lane_frame,
  output logic         quiet,
  output logic         filled
);

  // Port registers
  logic [63:0] smp_data_q;
  logic [1:0]  smp_phase_q;
  logic        smp_valid_q;

  always_ff @(posedge clk) begin
    smp_data_q <= smp_data;
    smp_phase_q <= smp_phase;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid_q <= 1'b0;
    end else begin
      smp_valid_q <= smp_valid;
    end
  end

  // Row split
  logic [31:0] lead_bytes;
  logic [31:0] trail_bytes;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      lead_bytes[8 * j +: 8] = lead_row ? smp_data_q[16 * j + 8 +: 8] : smp_data_q[16 * j +: 8];
      trail_bytes[8 * j +: 8] = lead_row ? smp_data_q[16 * j +: 8] : smp_data_q[16 * j + 8 +: 8];
    end
  end

  // Group tracking
  // A group is taken only if enable was already high in its phase-0 cycle.
  // The write that sets ENABLE can change LEAD_ROW on the same edge, and a
  // group whose first phases were split by the old row must not be used.
  logic       group_live;
  logic       group_enabled;
  logic [1:0] last_phase;
  logic       in_sequence;
  logic       group_complete;

  assign group_first = smp_valid_q && (smp_phase_q == 2'd0);
  assign in_sequence = group_first || (smp_valid_q && group_live && (smp_phase_q == last_phase + 2'd1));
  assign group_complete = in_sequence && (smp_phase_q == 2'd3) && group_enabled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_live <= 1'b0;
      group_enabled <= 1'b0;
      last_phase <= 2'd0;
    end else begin
      group_live <= in_sequence && (smp_phase_q != 2'd3);
      if (group_first) begin
        group_enabled <= enable;
      end
      last_phase <= smp_phase_q;
    end
  end

  // Gather of phases 0 to 2, phase 3 joins straight from the port register
  logic [95:0] gather;
  logic        gather_clk;

  yotei_clock_gate u_gather_gate (
    .clk         (clk),
    .enable      (smp_valid_q),
    .test_enable (scan_en),
    .gated_clk   (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    gather <= {lead_bytes, gather[95:32]};
  end

  // Fill count and frame parity
  logic       accept;
  logic [8:0] fill_count;
  logic       forward_now;
  logic       frame_parity;
  logic       forward_q;
  logic       frame_a_q;

  assign accept = group_complete && enable && !mbist_busy;
  assign forward_now = (fill_count >= {1'b0, delay});
  assign filled = (fill_count > {1'b0, delay});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_count <= '0;
      frame_parity <= 1'b0;
      forward_q <= 1'b0;
      frame_a_q <= 1'b0;
    end else begin
      if (!enable) begin
        fill_count <= '0;
        frame_parity <= 1'b0;
      end else if (accept) begin
        if (!fill_count[8]) begin
          fill_count <= fill_count + 9'd1;
        end
        if (forward_now) begin
          frame_parity <= !frame_parity;
        end
      end
      if (accept) begin
        forward_q <= forward_now;
        frame_a_q <= !frame_parity;
      end
    end
  end

  // Write in the last cycle of the group, read in the next
  logic       reading;
  logic [7:0] write_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      write_pointer <= '0;
    end else begin
      reading <= accept;
      if (reading) begin
        write_pointer <= write_pointer + 8'd1;
      end
    end
  end

  assign position_latch = reading;

  // Macros
  logic         macro_enable;
  logic         macro_bist_enable;
  logic [7:0]   macro_address;
  logic [127:0] write_word;
  logic [127:0] read_word;

  assign macro_enable = (accept || reading) && reset_early_n && !scan_mode;
  assign macro_bist_enable = bist_enable && reset_early_n && !scan_mode;
  assign macro_address = reading ? (write_pointer - delay) : write_pointer;
  assign write_word = {lead_bytes, gather};
  assign bist_read_data = read_word;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    yotei_sram_256x64 u_sram (
      .clk             (clk),
      .enable          (macro_enable),
      .write           (accept),
      .read            (reading),
      .address         (macro_address),
      .write_data      (write_word[64 * m +: 64]),
      .write_mask      ({64{1'b1}}),
      .read_data       (read_word[64 * m +: 64]),
      .bist_select     (bist_select),
      .bist_enable     (macro_bist_enable),
      .bist_write      (bist_write),
      .bist_read       (bist_read),
      .bist_address    (bist_address),
      .bist_write_data (bist_write_data)
    );
  end

  // Capture beside the macros
  logic         capture_pending;
  logic [127:0] capture;
  logic         capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_pending <= 1'b0;
    end else begin
      capture_pending <= reading;
    end
  end

  yotei_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_pending),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture <= read_word;
  end

  // Output sequence, phase 3 when at rest
  logic       out_active;
  logic [1:0] out_phase;
  logic       out_frame_a;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_active <= 1'b0;
      out_phase <= 2'd3;
      out_frame_a <= 1'b0;
    end else if (capture_pending && forward_q) begin
      out_active <= 1'b1;
      out_phase <= 2'd0;
      out_frame_a <= frame_a_q;
    end else if (out_phase != 2'd3) begin
      out_phase <= out_phase + 2'd1;
    end else begin
      out_active <= 1'b0;
    end
  end

  // The bins are computed one cycle ahead of the lanes.
  assign bin_phase = out_phase + 2'd1;

  // Trailing pipeline, six cycles to meet the captured word
  logic [31:0] trail_pipe [6];

  always_ff @(posedge clk) begin
    trail_pipe[0] <= trail_bytes;
    for (int i = 1; i < 6; i++) begin
      trail_pipe[i] <= trail_pipe[i - 1];
    end
  end

  // Lanes
  logic [31:0] out_lead;

  assign out_lead = capture[32 * out_phase +: 32];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (lead_row) begin
        lane_data[16 * p +: 16] <= {out_lead[8 * p +: 8], trail_pipe[5][8 * p +: 8]};
      end else begin
        lane_data[16 * p +: 16] <= {trail_pipe[5][8 * p +: 8], out_lead[8 * p +: 8]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      lane_frame <= 1'b0;
    end else begin
      lane_valid <= out_active;
      lane_frame <= out_active && (out_phase == 2'd0) && out_frame_a;
    end
  end

  // Quiet once the last lane has been out for a few cycles
  logic       activity;
  logic [1:0] quiet_count;

  assign activity = accept || reading || capture_pending || out_active || lane_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count <= 2'd3;
    end else if (activity) begin
      quiet_count <= 2'd0;
    end else if (quiet_count != 2'd3) begin
      quiet_count <= quiet_count + 2'd1;
    end
  end

  assign quiet = (quiet_count == 2'd3) && !activity;

endmodule
