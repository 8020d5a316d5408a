// Yotei-RDC top level with its four equalizer partitions
module yotei_top (
  input  logic        clk,
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        aresetn,

  input  logic [63:0] smp_data,
  input  logic [1:0]  smp_phase,
  input  logic        smp_valid,

  output logic [47:0] det_data,

  input  logic [15:0] servo_pos,
  input  logic        servo_valid,

  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        trst_n,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        scan_clk_top,
  input  logic        scan_clk_eq0,
  input  logic        scan_clk_eq1,
  input  logic        scan_clk_eq2,
  input  logic        scan_clk_eq3,
  input  logic [39:0] scan_in,
  output logic [39:0] scan_out
);

  // Clocks
  logic       clk_top;
  logic       aclk_top;
  logic [3:0] clk_eq;
  logic [3:0] scan_clk_eq;

  assign scan_clk_eq = {scan_clk_eq3, scan_clk_eq2, scan_clk_eq1, scan_clk_eq0};

  yotei_clock_mux u_clk_top_mux (
    .functional_clk (clk),
    .scan_clk       (scan_clk_top),
    .select_scan    (scan_mode),
    .clk_out        (clk_top)
  );

  yotei_clock_mux u_aclk_top_mux (
    .functional_clk (aclk),
    .scan_clk       (scan_clk_top),
    .select_scan    (scan_mode),
    .clk_out        (aclk_top)
  );

  for (genvar p = 0; p < 4; p++) begin : g_clk_eq
    yotei_clock_mux u_clk_eq_mux (
      .functional_clk (clk),
      .scan_clk       (scan_clk_eq[p]),
      .select_scan    (scan_mode),
      .clk_out        (clk_eq[p])
    );
  end

  // Resets
  // The AXI slave is reset straight from the aresetn synchronizer, so its
  // outputs fall at the second aclk edge that samples aresetn low. It takes
  // the core's reset state from the clk side, since both clocks are
  // synchronous. A ready raised on an aclk edge lasts until the next one, so
  // none is raised within two clk cycles of the core reset taking effect.
  logic core_sync_n;
  logic core_early_n;
  logic core_rst_n;
  logic axi_sync_n;
  logic core_ready;

  yotei_reset_sync u_core_reset (
    .clk           (clk_top),
    .rst_n_in      (rst_n),
    .scan_mode     (scan_mode),
    .reset_sync_n  (core_sync_n),
    .reset_early_n (core_early_n),
    .rst_n_out     (core_rst_n)
  );

  yotei_reset_sync u_axi_reset (
    .clk           (aclk_top),
    .rst_n_in      (aresetn),
    .scan_mode     (scan_mode),
    .reset_sync_n  (axi_sync_n),
    .reset_early_n (),
    .rst_n_out     ()
  );

  assign core_ready = core_sync_n && core_early_n;

  // Register port
  logic        request;
  logic        request_write;
  logic [9:0]  request_address;
  logic [15:0] request_data;
  logic        acknowledge;
  logic        acknowledge_error;
  logic [31:0] acknowledge_data;
  logic        register_busy;

  yotei_axi_slave u_axi_slave (
    .aclk              (aclk_top),
    .rst_n             (axi_sync_n),
    .core_ready        (core_ready),
    .s_axi_awaddr      (s_axi_awaddr[11:2]),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata[15:0]),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr[11:2]),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge       (acknowledge),
    .acknowledge_error (acknowledge_error),
    .acknowledge_data  (acknowledge_data),
    .register_busy     (register_busy)
  );

  // Register file
  logic         ctrl_enable;
  logic         ctrl_lead_row;
  logic [7:0]   delay;
  logic [6:0]   target;
  logic [3:0]   bin_shift;
  logic [3:0]   mse_window;
  logic [255:0] calibration;
  logic         delay_quiet;
  logic         delay_filled;
  logic [3:0]   partition_drained;
  logic [511:0] mse;
  logic [15:0]  mse_alarm_set;
  logic [30:0]  mse_threshold;
  logic         mse_limit_set;
  logic         channel_idle;
  logic         access_active;
  logic         mbist_register_start;
  logic         mbist_busy;
  logic         mbist_done;
  logic [5:0]   mbist_fail_map;
  logic         mbist_fail;
  logic [3:0]   cfg_req;
  logic         cfg_we;
  logic [12:0]  cfg_addr;
  logic [11:0]  cfg_wdata;
  logic [3:0]   cfg_ack;
  logic [47:0]  cfg_rdata;

  yotei_register_file u_register_file (
    .clk                  (clk_top),
    .rst_n                (core_rst_n),
    .reset_early_n        (core_early_n),
    .scan_en              (scan_en),
    .request              (request),
    .request_write        (request_write),
    .request_address      (request_address),
    .request_data         (request_data),
    .acknowledge          (acknowledge),
    .acknowledge_error    (acknowledge_error),
    .acknowledge_data     (acknowledge_data),
    .busy                 (register_busy),
    .access_active        (access_active),
    .ctrl_enable          (ctrl_enable),
    .ctrl_lead_row        (ctrl_lead_row),
    .delay                (delay),
    .target               (target),
    .bin_shift            (bin_shift),
    .mse_window           (mse_window),
    .calibration          (calibration),
    .delay_quiet          (delay_quiet),
    .delay_filled         (delay_filled),
    .partition_drained    (partition_drained),
    .mse                  (mse),
    .mse_alarm_set        (mse_alarm_set),
    .mse_threshold        (mse_threshold),
    .mse_limit_set        (mse_limit_set),
    .channel_idle         (channel_idle),
    .mbist_register_start (mbist_register_start),
    .mbist_busy           (mbist_busy),
    .mbist_done           (mbist_done),
    .mbist_fail_map       (mbist_fail_map),
    .cfg_req              (cfg_req),
    .cfg_we               (cfg_we),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .cfg_ack              (cfg_ack),
    .cfg_rdata            (cfg_rdata)
  );

  // Test access port
  logic [7:0] mbist_status;
  logic [7:0] mbist_status_tck;
  logic       tap_request;
  logic       tap_request_clk;

  // Every bit leaves a register, since the synchronizers sample them on tck
  assign mbist_status = {mbist_fail_map, mbist_fail, mbist_done};

  for (genvar i = 0; i < 8; i++) begin : g_status_sync
    yotei_sync u_sync (
      .clk   (tck),
      .rst_n (trst_n),
      .d     (mbist_status[i]),
      .q     (mbist_status_tck[i])
    );
  end

  yotei_tap u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .mbist_status  (mbist_status_tck),
    .mbist_request (tap_request)
  );

  // The synchronizer resets high, so a request held through rst_n must be
  // seen low before it counts again.
  yotei_sync #(
    .RESET_VALUE (1'b1)
  ) u_tap_request_sync (
    .clk   (clk_top),
    .rst_n (core_rst_n),
    .d     (tap_request),
    .q     (tap_request_clk)
  );

  // MBIST
  logic         mbist_partition_start;
  logic [3:0]   mbist_partition_done;
  logic [3:0]   mbist_partition_fail;
  logic         bist_select;
  logic         bist_enable;
  logic         bist_write;
  logic         bist_read;
  logic [7:0]   bist_address;
  logic [63:0]  bist_write_data;
  logic [127:0] bist_read_data;

  yotei_mbist_control u_mbist_control (
    .clk             (clk_top),
    .rst_n           (core_rst_n),
    .reset_early_n   (core_early_n),
    .register_start  (mbist_register_start),
    .tap_request     (tap_request_clk),
    .access_active   (access_active),
    .channel_idle    (channel_idle),
    .busy            (mbist_busy),
    .status_done     (mbist_done),
    .status_fail     (mbist_fail),
    .fail_map        (mbist_fail_map),
    .partition_start (mbist_partition_start),
    .partition_done  (mbist_partition_done),
    .partition_fail  (mbist_partition_fail),
    .bist_select     (bist_select),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .bist_read_data  (bist_read_data)
  );

  // Delay line and lanes
  logic        group_first;
  logic        position_latch;
  logic [1:0]  bin_phase;
  logic [63:0] lane_data;
  logic        lane_valid;
  logic        lane_frame;
  logic [23:0] lane_bin;

  yotei_delay_line u_delay_line (
    .clk             (clk_top),
    .rst_n           (core_rst_n),
    .reset_early_n   (core_early_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .smp_data        (smp_data),
    .smp_phase       (smp_phase),
    .smp_valid       (smp_valid),
    .enable          (ctrl_enable),
    .lead_row        (ctrl_lead_row),
    .delay           (delay),
    .mbist_busy      (mbist_busy),
    .bist_select     (bist_select),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .bist_read_data  (bist_read_data),
    .group_first     (group_first),
    .position_latch  (position_latch),
    .bin_phase       (bin_phase),
    .lane_data       (lane_data),
    .lane_valid      (lane_valid),
    .lane_frame      (lane_frame),
    .quiet           (delay_quiet),
    .filled          (delay_filled)
  );

  yotei_offset_bins u_offset_bins (
    .clk            (clk_top),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .servo_pos      (servo_pos),
    .servo_valid    (servo_valid),
    .group_first    (group_first),
    .position_latch (position_latch),
    .bin_phase      (bin_phase),
    .calibration    (calibration),
    .bin_shift      (bin_shift),
    .lane_bin       (lane_bin)
  );

  // Scan head flops
  // Each partition chain starts at a flop of its own group in the top, beside
  // the partition's scan pins, so that the partition's scan inputs are
  // driven from a register on the group's clock in every mode, as its other
  // inputs are, and the group's scan_in ports are timed against registers of
  // that group at this level. Chains of groups 1 to 4 are one flop longer.
  logic [31:0] scan_head;

  for (genvar p = 0; p < 4; p++) begin : g_scan_head
    always_ff @(posedge clk_eq[p]) begin
      scan_head[8 * p +: 8] <= scan_in[8 * p + 8 +: 8];
    end
  end

  // Partitions
  logic [47:0] out_data;

  yotei_eq u_eq0 (
    .clk         (clk_eq[0]),
    .rst_n       (core_rst_n),
    .in_data     (lane_data[15:0]),
    .in_valid    (lane_valid),
    .in_frame    (lane_frame),
    .in_bin      (lane_bin[5:0]),
    .out_data    (out_data[11:0]),
    .cfg_req     (cfg_req[0]),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack[0]),
    .cfg_rdata   (cfg_rdata[11:0]),
    .cfg_drained (partition_drained[0]),
    .mbist_start (mbist_partition_start),
    .mbist_done  (mbist_partition_done[0]),
    .mbist_fail  (mbist_partition_fail[0]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_head[7:0]),
    .scan_out    (scan_out[15:8])
  );

  yotei_eq u_eq1 (
    .clk         (clk_eq[1]),
    .rst_n       (core_rst_n),
    .in_data     (lane_data[31:16]),
    .in_valid    (lane_valid),
    .in_frame    (lane_frame),
    .in_bin      (lane_bin[11:6]),
    .out_data    (out_data[23:12]),
    .cfg_req     (cfg_req[1]),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack[1]),
    .cfg_rdata   (cfg_rdata[23:12]),
    .cfg_drained (partition_drained[1]),
    .mbist_start (mbist_partition_start),
    .mbist_done  (mbist_partition_done[1]),
    .mbist_fail  (mbist_partition_fail[1]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_head[15:8]),
    .scan_out    (scan_out[23:16])
  );

  yotei_eq u_eq2 (
    .clk         (clk_eq[2]),
    .rst_n       (core_rst_n),
    .in_data     (lane_data[47:32]),
    .in_valid    (lane_valid),
    .in_frame    (lane_frame),
    .in_bin      (lane_bin[17:12]),
    .out_data    (out_data[35:24]),
    .cfg_req     (cfg_req[2]),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack[2]),
    .cfg_rdata   (cfg_rdata[35:24]),
    .cfg_drained (partition_drained[2]),
    .mbist_start (mbist_partition_start),
    .mbist_done  (mbist_partition_done[2]),
    .mbist_fail  (mbist_partition_fail[2]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_head[23:16]),
    .scan_out    (scan_out[31:24])
  );

  yotei_eq u_eq3 (
    .clk         (clk_eq[3]),
    .rst_n       (core_rst_n),
    .in_data     (lane_data[63:48]),
    .in_valid    (lane_valid),
    .in_frame    (lane_frame),
    .in_bin      (lane_bin[23:18]),
    .out_data    (out_data[47:36]),
    .cfg_req     (cfg_req[3]),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack[3]),
    .cfg_rdata   (cfg_rdata[47:36]),
    .cfg_drained (partition_drained[3]),
    .mbist_start (mbist_partition_start),
    .mbist_done  (mbist_partition_done[3]),
    .mbist_fail  (mbist_partition_fail[3]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_head[31:24]),
    .scan_out    (scan_out[39:32])
  );

  // Top chains are stitched by the scan flow.
  assign scan_out[7:0] = 8'h00;

  // Detector bus
  logic enable_q;
  logic enable_rise;

  always_ff @(posedge clk_top or negedge core_rst_n) begin
    if (!core_rst_n) begin
      det_data <= '0;
      enable_q <= 1'b0;
    end else begin
      det_data <= out_data;
      enable_q <= ctrl_enable;
    end
  end

  assign enable_rise = ctrl_enable && !enable_q;

  // Error monitors, track 4k + p on lane p
  logic [127:0] lane_mse [4];
  logic [3:0]   lane_alarm_set [4];

  for (genvar p = 0; p < 4; p++) begin : g_mse
    yotei_mse_monitor u_mse (
      .clk       (clk_top),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .lane      (det_data[12 * p +: 12]),
      .target    (target),
      .window    (mse_window),
      .clear     (enable_rise),
      .threshold (mse_threshold),
      .limit_set (mse_limit_set),
      .mse       (lane_mse[p]),
      .alarm_set (lane_alarm_set[p])
    );

    for (genvar k = 0; k < 4; k++) begin : g_track
      assign mse[32 * (4 * k + p) +: 32] = lane_mse[p][32 * k +: 32];
      assign mse_alarm_set[4 * k + p] = lane_alarm_set[p][k];
    end
  end

endmodule
