// Reset synchronizer with synchronous assertion and scan bypass.
// Both edges of the reset are taken on a clock edge, so every flop of the
// domain clears on the same edge. The two-flop synchronizer's output,
// reset_sync_n, feeds two more flops, so reset_early_n falls one cycle
// before rst_n_out and requests and macro enables can be blocked first, and
// reset_sync_n falls one cycle before that for logic that must see the reset
// coming from further ahead.
// In scan mode the raw pin replaces the outputs, so random fill in shift
// never clears the domain.
module yotei_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic reset_sync_n,
  output logic reset_early_n,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;
  logic early;
  logic delayed;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
    early <= stage2;
    delayed <= early;
  end

  assign reset_sync_n = scan_mode ? rst_n_in : stage2;
  assign reset_early_n = scan_mode ? rst_n_in : early;
  assign rst_n_out = scan_mode ? rst_n_in : delayed;

endmodule
