// MBIST controller for all 14 macros.
// A start from the register file or from the test access port sets one busy
// state, pulses mbist_start to the partitions and starts the engine of the
// delay-line macros. Busy ends once every engine has dropped done and raised
// it again. A request from the test access port is taken only when it was
// seen low before, no register access is under way and the channel is idle.
module yotei_mbist_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset_early_n,

  input  logic         register_start,
  input  logic         tap_request,
  input  logic         access_active,
  input  logic         channel_idle,

  output logic         busy,
  output logic         status_done,
  output logic         status_fail,
  output logic [5:0]   fail_map,

  output logic         partition_start,
  input  logic [3:0]   partition_done,
  input  logic [3:0]   partition_fail,

  output logic         bist_select,
  output logic         bist_enable,
  output logic         bist_write,
  output logic         bist_read,
  output logic [7:0]   bist_address,
  output logic [63:0]  bist_write_data,
  input  logic [127:0] bist_read_data
);

  // Partition results
  // The summary fail bit is a register of its own, not an OR of the map,
  // because it crosses to tck through a synchronizer. It takes the
  // partitions' fails on the same edge as the map, and the engine's map
  // one cycle after its own register, still ahead of status_done.
  logic [3:0] partition_done_q;
  logic [3:0] partition_fail_q;
  logic [1:0] engine_fail_map;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partition_done_q <= '0;
      partition_fail_q <= '0;
      status_fail <= 1'b0;
    end else begin
      partition_done_q <= partition_done;
      partition_fail_q <= partition_fail;
      status_fail <= |{partition_fail, engine_fail_map};
    end
  end

  // Delay-line engine
  logic       engine_done;

  yotei_mbist_engine #(
    .WIDTH  (64),
    .MACROS (2)
  ) u_engine (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (partition_start),
    .busy            (),
    .done            (engine_done),
    .fail            (),
    .fail_map        (engine_fail_map),
    .bist_select     (bist_select),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .read_data       (bist_read_data)
  );

  // Start
  logic       tap_armed;
  logic       tap_accept;
  logic       start;
  logic [4:0] all_done;
  logic [4:0] dropped;

  assign tap_accept = tap_request && tap_armed && !access_active && channel_idle && !busy && reset_early_n;
  assign start = register_start || tap_accept;
  assign all_done = {partition_done_q, engine_done};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_armed <= 1'b0;
      busy <= 1'b0;
      status_done <= 1'b0;
      partition_start <= 1'b0;
      dropped <= '0;
    end else begin
      partition_start <= start;
      if (!tap_request) begin
        tap_armed <= 1'b1;
      end else if (tap_accept) begin
        tap_armed <= 1'b0;
      end
      if (start) begin
        busy <= 1'b1;
        status_done <= 1'b0;
        dropped <= '0;
      end else if (busy) begin
        dropped <= dropped | ~all_done;
        if (&dropped && &all_done) begin
          busy <= 1'b0;
          status_done <= 1'b1;
        end
      end
    end
  end

  assign fail_map = {partition_fail_q, engine_fail_map};

endmodule
