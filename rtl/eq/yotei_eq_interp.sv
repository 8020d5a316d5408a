// Sample history and cubic interpolator for both readers.
// Every slot shifts its sample into the track's history and picks four of the
// six newest samples by the range of p. The phase indexes a table of the four
// Lagrange weights, which is built from its formula at elaboration, and the
// weighted points are registered. The next cycle sums them to both
// interpolated samples.
module yotei_eq_interp (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        clear,

  input  logic        slot_valid,
  input  logic [1:0]  slot_track,
  input  logic [15:0] slot_sample,
  input  logic [1:0]  slot_offset,
  input  logic [5:0]  slot_phase,

  output logic signed [7:0] interpolated [2]
);

  // Weight table
  typedef struct packed {
    logic signed [4:0] h3;
    logic        [7:0] h2;
    logic        [8:0] h1;
    logic signed [4:0] h0;
  } weights_t;

  weights_t weight_table [64];

  for (genvar phase = 0; phase < 64; phase++) begin : g_table
    assign weight_table[phase] = table_row(phase);
  end

  // History, x[n-5] in entry 0
  logic [4:0][15:0] history [4];
  logic [15:0] window [6];

  for (genvar index = 0; index < 5; index++) begin : g_window
    assign window[index] = history[slot_track][index];
  end
  assign window[5] = slot_sample;

  for (genvar track = 0; track < 4; track++) begin : g_history
    logic history_clk;

    yotei_clock_gate u_gate (
      .clk         (clk),
      .enable      (clear || (slot_valid && slot_track == 2'(track))),
      .test_enable (scan_en),
      .gated_clk   (history_clk)
    );

    logic [4:0][15:0] history_q;

    always_ff @(posedge history_clk) begin
      for (int index = 0; index < 5; index++) begin
        history_q[index] <= clear ? 16'd0 : window[index + 1];
      end
    end

    assign history[track] = history_q;
  end

  // Point and weight selection, and the four products of each reader
  logic [15:0] points [4];
  weights_t    weights;

  for (genvar point = 0; point < 4; point++) begin : g_point
    assign points[point] = window[32'(slot_offset) + point];
  end
  assign weights = weight_table[slot_phase];

  for (genvar reader = 0; reader < 2; reader++) begin : g_reader
    logic signed [7:0]  x [4];
    logic signed [12:0] term0;
    logic signed [15:0] term1;
    logic signed [15:0] term2;
    logic signed [12:0] term3;
    logic signed [19:0] sum;
    logic signed [11:0] scaled;

    for (genvar point = 0; point < 4; point++) begin : g_x
      assign x[point] = points[point][8 * reader +: 8];
    end

    // The table keeps h1 at most 256 and h2 at most 254, so both products
    // fit in 16 bits (-32768 at the extreme)
    always_ff @(posedge clk) begin
      term0 <= weights.h0 * x[0];
      term1 <= 16'($signed({1'b0, weights.h1}) * x[1]);
      term2 <= 16'($signed({1'b0, weights.h2}) * x[2]);
      term3 <= weights.h3 * x[3];
    end

    // Interpolation
    assign sum = 20'(term0) + 20'(term1) + 20'(term2) + 20'(term3) + 20'sd128;
    assign scaled = 12'(sum >>> 8);

    always_ff @(posedge clk) begin
      if (scaled > 12'sd127) begin
        interpolated[reader] <= 8'sd127;
      end else if (scaled < -12'sd128) begin
        interpolated[reader] <= -8'sd128;
      end else begin
        interpolated[reader] <= 8'(scaled);
      end
    end
  end

  // Lagrange weights at offsets -1, 0, 1 and 2, scaled by 256 and rounded half up
  function automatic weights_t table_row(input int k);
    weights_t row;
    row.h0 = 5'(rounded(-k * (k - 64) * (k - 128), 6144));
    row.h1 = 9'(rounded((k + 64) * (k - 64) * (k - 128), 2048));
    row.h2 = 8'(rounded(-(k + 64) * k * (k - 128), 2048));
    row.h3 = 5'(rounded((k + 64) * k * (k - 64), 6144));
    return row;
  endfunction

  // floor((2n + d) / 2d) for d > 0
  function automatic int rounded(input int numerator, input int denominator);
    int twice;
    twice = 2 * numerator + denominator;
    if (twice >= 0) begin
      return twice / (2 * denominator);
    end
    return -((-twice + 2 * denominator - 1) / (2 * denominator));
  endfunction

endmodule
