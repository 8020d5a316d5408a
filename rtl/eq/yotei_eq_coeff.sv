// Coefficient bank: three 256x48 macros holding one word of 2 x TAPS weights
// per track and bin. A track's word is read with its sample A, captured beside
// the macros, held for the weight update and written back seven edges after
// the read to the same address. The register bus reads and writes single
// weights through the bit mask while the channel is drained, and the MBIST
// engine takes the macros over through their BIST ports.
module yotei_eq_coeff #(
  parameter int TAPS = 5
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_mode,
  input  logic               scan_en,

  input  logic               read_request,
  input  logic [1:0]         read_track,
  input  logic [5:0]         read_bin,
  input  logic               first_hold,
  input  logic               second_hold,
  input  logic               write_request,
  input  logic [1:0]         write_track,
  input  logic signed [9:0]  gradient [2*TAPS],
  input  logic [3:0]         lms_shift,

  output logic [24*TAPS-1:0] word,
  output logic               write_pending,

  input  logic               weight_request,
  input  logic               weight_write,
  input  logic [1:0]         weight_track,
  input  logic [5:0]         weight_bin,
  input  logic [3:0]         weight_tap,
  input  logic [11:0]        weight_data,
  output logic               weight_done,
  output logic [11:0]        weight_read_data,

  input  logic               mbist_start,
  output logic               mbist_done,
  output logic               mbist_fail
);

  // Bin of each outstanding read, for the write-back address
  logic [5:0] read_bin_held [4];

  always_ff @(posedge clk) begin
    if (read_request) begin
      read_bin_held[read_track] <= read_bin;
    end
  end

  // Macro 0 holds the first four weights and macro 2 the last four, so each
  // reader's weights stay on its own side of the datapath. Macro 1 holds the
  // rest in its low slots.
  localparam int WEIGHTS = 2 * TAPS;
  localparam int LAST = WEIGHTS - 4;

  // Macro control, driven from flops
  logic [2:0]         memory_enable;
  logic [1:0]         weight_macro;
  logic               memory_write;
  logic               memory_read;
  logic [7:0]         memory_address;
  logic [WEIGHTS-1:0] memory_mask;
  logic               memory_host;

  always_comb begin
    if (weight_tap < 4'd4) begin
      weight_macro = 2'd0;
    end else if (weight_tap >= 4'(LAST)) begin
      weight_macro = 2'd2;
    end else begin
      weight_macro = 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 3'd0;
      memory_write <= 1'b0;
      memory_read <= 1'b0;
      memory_host <= 1'b0;
    end else begin
      memory_host <= weight_request;
      if (read_request) begin
        memory_enable <= 3'b111;
        memory_write <= 1'b0;
        memory_read <= 1'b1;
      end else if (write_request) begin
        memory_enable <= 3'b111;
        memory_write <= 1'b1;
        memory_read <= 1'b0;
      end else if (weight_request) begin
        memory_enable <= 3'b001 << weight_macro;
        memory_write <= weight_write;
        memory_read <= !weight_write;
      end else begin
        memory_enable <= 3'd0;
        memory_write <= 1'b0;
        memory_read <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      memory_address <= {read_track, read_bin};
    end else if (write_request) begin
      memory_address <= {write_track, read_bin_held[write_track]};
    end else begin
      memory_address <= {weight_track, weight_bin};
    end
    for (int weight = 0; weight < WEIGHTS; weight++) begin
      memory_mask[weight] <= !weight_request || weight_tap == 4'(weight);
    end
  end

  assign write_pending = memory_write && !memory_host;

  // Write-back word. The rounded step (g + 2^(L-1)) >>> L equals
  // (g >>> L) + g[L-1], so w - step is w + ~(g >>> L) with g[L-1] inverted
  // as carry in, which keeps the rounding off the adder's carry chain.
  logic [24*TAPS-1:0] held_first;
  logic [24*TAPS-1:0] held_second;
  logic [24*TAPS-1:0] updated;

  for (genvar weight = 0; weight < WEIGHTS; weight++) begin : g_update
    logic signed [11:0] current;
    logic signed [15:0] extended;
    logic signed [9:0]  shifted;
    logic               carry;
    logic signed [12:0] difference;

    assign current = held_second[12 * weight +: 12];
    assign extended = 16'(gradient[weight]);
    assign shifted = gradient[weight] >>> lms_shift;
    assign carry = lms_shift == 4'd0 || !extended[lms_shift - 4'd1];
    assign difference = 13'(current) + ~13'(shifted) + 13'(carry);

    always_comb begin
      if (difference > 13'sd2047) begin
        updated[12 * weight +: 12] = 12'sd2047;
      end else if (difference < -13'sd2048) begin
        updated[12 * weight +: 12] = -12'sd2048;
      end else begin
        updated[12 * weight +: 12] = 12'(difference);
      end
    end
  end

  // Macros
  logic [47:0]  read_data [3];
  logic         bist_select;
  logic         bist_enable;
  logic         bist_write;
  logic         bist_read;
  logic [7:0]   bist_address;
  logic [47:0]  bist_write_data;
  logic         functional_block;
  logic         mbist_busy;

  // Both enables of every macro are held low in scan mode, where the flops
  // driving them carry shift data.
  assign functional_block = scan_mode || mbist_busy;

  for (genvar macro = 0; macro < 3; macro++) begin : g_macro
    logic [47:0] write_data;
    logic [47:0] write_mask;

    // Slots of macro 1 beyond the word are written 0 and always masked off
    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      localparam int WEIGHT = macro == 0 ? slot : macro == 2 ? LAST + slot : 4 + slot;

      if (macro != 1 || WEIGHT < LAST) begin : g_used
        assign write_data[12 * slot +: 12] = memory_host ? weight_data : updated[12 * WEIGHT +: 12];
        assign write_mask[12 * slot +: 12] = {12{memory_mask[WEIGHT]}};
      end else begin : g_unused
        assign write_data[12 * slot +: 12] = 12'd0;
        assign write_mask[12 * slot +: 12] = 12'd0;
      end
    end

    yotei_sram_256x48 u_sram (
      .clk             (clk),
      .enable          (memory_enable[macro] && !functional_block),
      .write           (memory_write),
      .read            (memory_read),
      .address         (memory_address),
      .write_data      (write_data),
      .write_mask      (write_mask),
      .read_data       (read_data[macro]),
      .bist_select     (bist_select),
      .bist_enable     (bist_enable && !scan_mode),
      .bist_write      (bist_write),
      .bist_read       (bist_read),
      .bist_address    (bist_address),
      .bist_write_data (bist_write_data)
    );
  end

  // Capture beside the macros. Nothing else may sit on the read data path,
  // because the macro's clock-to-output takes most of the cycle.
  logic read_issued;
  logic capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= memory_read && |memory_enable && !functional_block;
    end
  end

  yotei_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    word <= {read_data[2], read_data[1][12*(LAST-4)-1:0], read_data[0]};
  end

  // Word held for the update, two cycles in each stage
  logic first_clk;
  logic second_clk;

  yotei_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_hold),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  yotei_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_hold),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge first_clk) begin
    held_first <= word;
  end

  always_ff @(posedge second_clk) begin
    held_second <= held_first;
  end

  // Single-weight access from the register bus
  logic [2:1] weight_stage;
  logic       weight_is_write;
  logic [3:0] weight_tap_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_stage <= 2'd0;
      weight_is_write <= 1'b0;
      weight_tap_held <= 4'd0;
    end else begin
      weight_stage <= {weight_stage[1], memory_host};
      if (weight_request) begin
        weight_is_write <= weight_write;
        weight_tap_held <= weight_tap;
      end
    end
  end

  assign weight_done = weight_is_write ? memory_host : weight_stage[2];
  assign weight_read_data = word[12 * weight_tap_held +: 12];

  // MBIST
  logic [2:0] fail_map;

  yotei_mbist_engine #(
    .WIDTH  (48),
    .MACROS (3)
  ) u_mbist (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (mbist_start),
    .busy            (mbist_busy),
    .done            (mbist_done),
    .fail            (mbist_fail),
    .fail_map        (fail_map),
    .bist_select     (bist_select),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .read_data       ({read_data[2], read_data[1], read_data[0]})
  );

endmodule
