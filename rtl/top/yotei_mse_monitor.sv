// Mean-square-error monitors of the four tracks on one detector-bus lane.
// Each valid sample's error against the decision times TARGET is squared and
// added to its track's accumulator. After 2^W samples of a track the sum is
// published and the accumulator restarts. A track can arrive in back-to-back
// cycles, so the accumulate stage reads and writes its track in one cycle.
module yotei_mse_monitor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [11:0]  lane,
  input  logic [6:0]   target,
  input  logic [3:0]   window,
  input  logic         clear,
  input  logic [30:0]  threshold,
  input  logic         limit_set,

  output logic [127:0] mse,
  output logic [3:0]   alarm_set
);

  // Error magnitude
  logic signed [8:0] error;
  logic [7:0]        magnitude;
  logic              magnitude_valid;
  logic [1:0]        magnitude_tag;

  always_comb begin
    if (lane[8]) begin
      error = {lane[7], lane[7:0]} - {2'b00, target};
    end else begin
      error = {lane[7], lane[7:0]} + {2'b00, target};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
      magnitude_tag <= '0;
      magnitude <= '0;
    end else begin
      magnitude_valid <= lane[11];
      magnitude_tag <= lane[10:9];
      magnitude <= error[8] ? 8'(-error) : error[7:0];
    end
  end

  // Square, with the track decoded ahead of the accumulators
  logic [15:0] square;
  logic [3:0]  square_track;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_track <= '0;
      square <= '0;
    end else begin
      square_track <= magnitude_valid ? (4'b0001 << magnitude_tag) : 4'b0000;
      square <= magnitude * magnitude;
    end
  end

  // Accumulate
  logic [123:0] accumulators;
  logic [59:0]  counts;
  logic [30:0]  sum;
  logic [14:0]  window_last;
  logic         window_end;

  logic [30:0]  accumulator_selected;
  logic [3:0]   publish_flags;
  logic [123:0] publisheds;
  logic [14:0]  count_selected;

  always_comb begin
    accumulator_selected = '0;
    count_selected = '0;
    for (int k = 0; k < 4; k++) begin
      if (square_track[k]) begin
        accumulator_selected = accumulator_selected | accumulators[31 * k +: 31];
        count_selected = count_selected | counts[15 * k +: 15];
      end
    end
  end

  assign sum = accumulator_selected + {15'h0000, square};
  assign window_last = 15'((17'd1 << window) - 17'd1);
  assign window_end = (count_selected >= window_last);

  for (genvar k = 0; k < 4; k++) begin : g_track
    logic        hit;
    logic        track_clk;
    logic        publish_clk;
    logic [30:0] accumulator;
    logic [14:0] count;
    logic [30:0] published;

    assign hit = square_track[k];

    yotei_clock_gate u_track_gate (
      .clk         (clk),
      .enable      (hit || clear),
      .test_enable (scan_en),
      .gated_clk   (track_clk)
    );

    yotei_clock_gate u_publish_gate (
      .clk         (clk),
      .enable      (hit && window_end && !clear),
      .test_enable (scan_en),
      .gated_clk   (publish_clk)
    );

    always_ff @(posedge track_clk or negedge rst_n) begin
      if (!rst_n) begin
        accumulator <= '0;
        count <= '0;
      end else if (clear || window_end) begin
        accumulator <= '0;
        count <= '0;
      end else begin
        accumulator <= sum;
        count <= count + 15'd1;
      end
    end

    assign accumulators[31 * k +: 31] = accumulator;
    assign counts[15 * k +: 15] = count;

    always_ff @(posedge publish_clk or negedge rst_n) begin
      if (!rst_n) begin
        published <= '0;
      end else begin
        published <= sum;
      end
    end

    assign mse[32 * k +: 32] = {1'b0, published};

    // Publish flag for the alarm compare
    logic publish_flag;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        publish_flag <= 1'b0;
      end else begin
        publish_flag <= hit && window_end && !clear;
      end
    end

    assign publish_flags[k] = publish_flag;
    assign publisheds[31 * k +: 31] = published;
  end

  // Alarm compare
  // A lane publishes at most one track a cycle, and its sum is compared in
  // the next cycle, so the compare adds nothing to the accumulate path.
  logic [30:0] published_selected;

  always_comb begin
    published_selected = '0;
    for (int k = 0; k < 4; k++) begin
      if (publish_flags[k]) begin
        published_selected = published_selected | publisheds[31 * k +: 31];
      end
    end
  end

  assign alarm_set = (limit_set && (published_selected > threshold)) ? publish_flags : 4'b0000;

endmodule
