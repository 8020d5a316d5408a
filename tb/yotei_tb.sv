`timescale 1ns / 1ps

// Self-checking top-level testbench of yotei_top
module yotei_tb;

  // Register map
  localparam logic [11:0] ID_ADDRESS           = 12'h000;
  localparam logic [11:0] CTRL_ADDRESS         = 12'h004;
  localparam logic [11:0] DELAY_ADDRESS        = 12'h008;
  localparam logic [11:0] STATUS_ADDRESS       = 12'h00C;
  localparam logic [11:0] TARGET_ADDRESS       = 12'h010;
  localparam logic [11:0] LMS_SHIFT_ADDRESS    = 12'h014;
  localparam logic [11:0] LOOP_ADDRESS         = 12'h018;
  localparam logic [11:0] BIN_SHIFT_ADDRESS    = 12'h01C;
  localparam logic [11:0] MSE_WINDOW_ADDRESS   = 12'h020;
  localparam logic [11:0] MBIST_CTRL_ADDRESS   = 12'h024;
  localparam logic [11:0] MBIST_STATUS_ADDRESS = 12'h028;
  localparam logic [11:0] WIN_ADDR_ADDRESS     = 12'h030;
  localparam logic [11:0] WIN_DATA_ADDRESS     = 12'h034;
  localparam logic [11:0] MSE_LIMIT_ADDRESS    = 12'h038;
  localparam logic [11:0] MSE_ALARM_ADDRESS    = 12'h03C;
  localparam logic [11:0] CAL_ADDRESS          = 12'h100;
  localparam logic [11:0] MSE_ADDRESS          = 12'h200;

  localparam logic [31:0] ID_VALUE     = 32'h5954_0100;
  localparam logic [31:0] IDCODE_VALUE = 32'h1595_4001;

  localparam logic [31:0] CTRL_ENABLE   = 32'h1;
  localparam logic [31:0] CTRL_LEAD_ROW = 32'h2;
  localparam logic [31:0] CTRL_ADAPT_EN = 32'h4;
  localparam logic [31:0] CTRL_LOOP_EN  = 32'h8;

  localparam logic [31:0] STATUS_IDLE       = 32'h1;
  localparam logic [31:0] STATUS_DRAINED    = 32'h2;
  localparam logic [31:0] STATUS_MBIST_BUSY = 32'h8;
  localparam logic [31:0] STATUS_ALARM      = 32'h10;

  // Weights in a coefficient word, two readers of five taps
  localparam int WORD_WEIGHTS = 10;

  // Test access port instructions
  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_START  = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS       = 4'b1111;

  // Script commands
  localparam logic [3:0] COMMAND_END       = 4'd0;
  localparam logic [3:0] COMMAND_WRITE     = 4'd1;
  localparam logic [3:0] COMMAND_READ      = 4'd2;
  localparam logic [3:0] COMMAND_STREAM    = 4'd3;
  localparam logic [3:0] COMMAND_IDLE      = 4'd4;
  localparam logic [3:0] COMMAND_WRITE_ERR = 4'd5;
  localparam logic [3:0] COMMAND_DRAIN     = 4'd6;
  localparam logic [3:0] COMMAND_MARK      = 4'd7;
  localparam logic [3:0] COMMAND_REPEAT    = 4'd8;
  localparam logic [3:0] COMMAND_POST      = 4'd9;

  // Responses as the bench reports them
  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int TIMED_OUT = -1;
  localparam int ABORTED = -2;

  localparam int AXI_TIMEOUT_CYCLES = 2000;

  // MBIST run length, and the reach of back-to-back status polls beyond it
  localparam int MBIST_RUN_CYCLES = 2568;
  localparam int MBIST_POLL_CYCLES = 32;
  localparam int DRAIN_TIMEOUT_CYCLES = 2000;
  localparam int MAX_FAILURES = 20;

  localparam int SCRIPT_WORDS = 8192;
  localparam int INPUT_WORDS = 65536;
  localparam int LANE_WORDS = 65536;

  // Run control
  real   period_ns = 7.272;
  string test_name = "workload";
  string case_root = "tests/cases";
  int    failures = 0;
  bit    outputs_checked = 1'b0;

  // Clocks
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic tck = 1'b0;
  logic [4:0] scan_clock = 5'b0;
  bit   core_clocks_on = 1'b1;
  bit   scan_clocks_on = 1'b0;
  longint aclk_count = 0;
  longint scan_cycles = 0;

  // Resets
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  logic trst_n = 1'b0;

  // Sample and servo buses
  logic [63:0] smp_data = '0;
  logic [1:0]  smp_phase = '0;
  logic        smp_valid = 1'b0;
  logic [15:0] servo_pos = '0;
  logic        servo_valid = 1'b0;
  logic [47:0] det_data;

  // Register port
  logic [11:0] s_axi_awaddr = '0;
  logic [2:0]  s_axi_awprot = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = 4'hF;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;

  bit     write_outstanding = 1'b0;
  bit     read_outstanding = 1'b0;
  longint write_accept_cycle = 0;
  longint read_accept_cycle = 0;

  // Test access port and scan
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;
  event tap_update_entered;

  // Case files
  logic [47:0] script_words [SCRIPT_WORDS];
  logic [83:0] input_words [INPUT_WORDS];
  logic [31:0] file_words [LANE_WORDS + 1];
  logic [11:0] lane_expected [4][LANE_WORDS];
  int          lane_count [4];
  int          lane_received [4];
  bit          lanes_checked = 1'b0;
  longint      lane_words_total = 0;

  // Mean-square-error model, fed from the detector bus
  bit     mse_model_on = 1'b0;
  int     mse_target = 0;
  int     mse_window = 0;
  longint mse_sum [16];
  int     mse_count [16];
  longint mse_published [16];
  bit     mse_seen [16];

  // First and last cycle in which one track carried a sample of
  // probe_level or more
  int     probe_track = -1;
  int     probe_level = 1;
  longint probe_first = 0;
  longint probe_cycle = 0;

  int  stream_position = 0;
  int  stream_total = 0;
  int  stream_segment_end = 0;
  bit  script_done = 1'b0;

  yotei_top dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .aresetn       (aresetn),
    .smp_data      (smp_data),
    .smp_phase     (smp_phase),
    .smp_valid     (smp_valid),
    .det_data      (det_data),
    .servo_pos     (servo_pos),
    .servo_valid   (servo_valid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (3'b000),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .trst_n        (trst_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_clk_top  (scan_clock[0]),
    .scan_clk_eq0  (scan_clock[1]),
    .scan_clk_eq1  (scan_clock[2]),
    .scan_clk_eq2  (scan_clock[3]),
    .scan_clk_eq3  (scan_clock[4]),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Core and register clocks
  // aclk toggles on every rising edge of clk, so both rise together.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (core_clocks_on) begin
        clk = 1'b1;
        aclk = !aclk;
      end
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge aclk) aclk_count++;

  longint clk_count = 0;

  always @(posedge clk) clk_count++;

  // Test clock, 10 MHz
  initial begin
    forever begin
      #50;
      tck = 1'b1;
      #50;
      tck = 1'b0;
    end
  end

  // Scan clocks, 50 MHz, rising 4 ns apart
  // Each group's scan_in changes on its own falling edge, away from every
  // rising edge of that group.
  initial begin
    int tick;
    int phase;

    forever begin
      wait (scan_clocks_on);
      tick = 0;
      while (scan_clocks_on) begin
        for (int group = 0; group < 5; group++) begin
          phase = (2 * tick - 4 * group + 20) % 20;
          if (phase == 0) begin
            scan_clock[group] = 1'b1;
          end
          if (phase == 10) begin
            scan_clock[group] = 1'b0;
            scan_in[8*group +: 8] = 8'($urandom);
          end
        end
        if (tick == 0) begin
          scan_cycles++;
        end
        #2;
        tick = (tick + 1) % 10;
      end
      scan_clock = 5'b0;
    end
  end

  // Watchdog
  initial begin
    real limit_us;
    string phase;

    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "resets", "arbitration": limit_us = 600.0;
      "window", "shift": limit_us = 300.0;
      "mbist": limit_us = 400.0;
      "tap": limit_us = 150.0;
      default: limit_us = 500.0;
    endcase

    // A window of 2^15 samples a track alone takes 953 us
    if ($value$plusargs("alarm=%s", phase)) begin
      case (phase)
        "wide": limit_us += 1400.0;
        "thresholds": limit_us += 1000.0;
        "edges": limit_us += 1000.0;
        default: limit_us += 400.0;
      endcase
    end
    if ($value$plusargs("also=%s", phase)) begin
      limit_us += (phase == "rowswitch" || phase == "oddgaps") ? 300.0 : 100.0;
    end
    #(limit_us * 1000.0);
    $display("FAIL at %0.3f ns: watchdog expired after %0.0f us", $realtime, limit_us);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

  // Reporting
  function automatic void fail(string message);
    failures++;
    $display("FAIL at %0.3f ns: %s", $realtime, message);
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL (stopped after %0d failed checks)", failures);
      $finish;
    end
  endfunction

  function automatic string response_name(int response);
    case (response)
      0: return "OKAY";
      1: return "EXOKAY";
      2: return "SLVERR";
      3: return "DECERR";
      TIMED_OUT: return "no response";
      ABORTED: return "aborted by aresetn";
      default: return "unknown";
    endcase
  endfunction

  function automatic logic [31:0] sign_extend_weight(logic [11:0] weight);
    return {{20{weight[11]}}, weight};
  endfunction

  function automatic logic [31:0] window_address(int partition, int track, int bin, int tap);
    return 32'((partition << 12) | (track << 10) | (bin << 4) | tap);
  endfunction

  // Output checks
  // Lane words are taken at the falling edge of clk, half a cycle after
  // det_data changes.
  always @(negedge clk) begin
    logic [11:0] lane_word;

    if (outputs_checked && !scan_mode) begin
      if ($isunknown({det_data, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid})) begin
        fail($sformatf("unknown value on det_data %012h or a register port handshake", det_data));
      end
      for (int lane = 0; lane < 4; lane++) begin
        lane_word = det_data[12*lane +: 12];
        if (!lane_word[11] && lane_word[8:0] != 9'd0) begin
          fail($sformatf("lane %0d carries %03h with valid low", lane, lane_word));
        end
        if (lane_word[11]) begin
          lane_words_total++;
          if (mse_model_on) begin
            mse_accumulate(lane, lane_word);
          end
          if (4 * int'(lane_word[10:9]) + lane == probe_track
              && (lane_word[7] ? -int'($signed(lane_word[7:0])) : int'(lane_word[7:0])) >= probe_level) begin
            probe_cycle = clk_count;
            if (probe_first == 0) begin
              probe_first = clk_count;
            end
          end
          if (lanes_checked) begin
            if (lane_received[lane] >= lane_count[lane]) begin
              fail($sformatf("lane %0d word %03h beyond the expected %0d", lane, lane_word, lane_count[lane]));
            end else if (lane_word != lane_expected[lane][lane_received[lane]]) begin
              fail($sformatf("lane %0d word %0d: expected %03h, got %03h", lane, lane_received[lane],
                             lane_expected[lane][lane_received[lane]], lane_word));
            end
            lane_received[lane]++;
          end
        end
      end
    end
  end

  // Unrequested responses
  // Checked three quarters of a clk period after each aclk edge, when the
  // tasks below have already marked a transfer as outstanding.
  always @(posedge aclk) begin
    #(0.75 * period_ns);
    if (outputs_checked && aresetn && s_axi_bvalid && !write_outstanding) begin
      fail("write response with no write outstanding");
    end
    if (outputs_checked && aresetn && s_axi_rvalid && !read_outstanding) begin
      fail($sformatf("read response %08h with no read outstanding", s_axi_rdata));
    end
  end

  // The test access port drives tdo on the falling edge of tck
  always @(tdo) begin
    if (outputs_checked && tck === 1'b1) begin
      fail("tdo changed while tck was high");
    end
  end

  // Each valid lane word adds e^2 to its track, with e = y - d x TARGET
  function automatic void mse_accumulate(int lane, logic [11:0] lane_word);
    int track;
    int error;

    track = 4 * int'(lane_word[10:9]) + lane;
    error = int'($signed(lane_word[7:0])) - (lane_word[8] ? mse_target : -mse_target);
    mse_sum[track] += longint'(error * error);
    mse_count[track]++;
    if (mse_count[track] == (1 << mse_window)) begin
      mse_published[track] = mse_sum[track];
      mse_seen[track] = 1'b1;
      mse_sum[track] = 0;
      mse_count[track] = 0;
    end
  endfunction

  function automatic void mse_model_clear();
    for (int track = 0; track < 16; track++) begin
      mse_sum[track] = 0;
      mse_count[track] = 0;
    end
  endfunction

  // Sample bus
  task automatic drive_idle_bus();
    smp_valid = 1'b0;
    smp_phase = 2'd0;
    smp_data = '0;
    servo_valid = 1'b0;
    servo_pos = '0;
  endtask

  task automatic drive_input_word(logic [83:0] word);
    servo_valid = word[83];
    servo_pos = word[82:67];
    smp_valid = word[66];
    smp_phase = word[65:64];
    smp_data = word[63:0];
  endtask

  task automatic idle_cycles(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      drive_idle_bus();
    end
  endtask

  // Register port master
  // Inputs change and outputs are read at a falling edge of clk, so nothing
  // races an edge of aclk. A handshake seen there completes at the next aclk
  // edge.
  task automatic aclk_step();
    @(posedge aclk);
    @(negedge clk);
  endtask

  task automatic drop_write();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    write_outstanding = 1'b0;
  endtask

  task automatic drop_read();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    read_outstanding = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output int response);
    bit address_done;
    bit data_done;
    bit address_handshake;
    bit data_handshake;
    bit response_handshake;
    logic [1:0] code;
    int cycles;

    address_done = 1'b0;
    data_done = 1'b0;
    code = 2'b00;
    cycles = 0;
    response = TIMED_OUT;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wvalid = 1'b1;

    // Address and data
    while (!(address_done && data_done)) begin
      address_handshake = s_axi_awvalid && s_axi_awready;
      data_handshake = s_axi_wvalid && s_axi_wready;
      aclk_step();
      if (!aresetn) begin
        drop_write();
        response = ABORTED;
        return;
      end
      if (address_handshake) begin
        s_axi_awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (data_handshake) begin
        s_axi_wvalid = 1'b0;
        data_done = 1'b1;
      end
      cycles++;
      if (cycles > AXI_TIMEOUT_CYCLES) begin
        fail($sformatf("write to %03h not accepted within %0d aclk cycles", address, AXI_TIMEOUT_CYCLES));
        drop_write();
        return;
      end
    end
    write_accept_cycle = aclk_count;
    write_outstanding = 1'b1;
    s_axi_bready = 1'b1;

    // Response
    cycles = 0;
    forever begin
      response_handshake = s_axi_bvalid;
      code = s_axi_bresp;
      aclk_step();
      if (!aresetn) begin
        drop_write();
        response = ABORTED;
        return;
      end
      if (response_handshake) begin
        break;
      end
      cycles++;
      if (cycles > AXI_TIMEOUT_CYCLES) begin
        fail($sformatf("no response to the write to %03h within %0d aclk cycles", address, AXI_TIMEOUT_CYCLES));
        drop_write();
        return;
      end
    end
    s_axi_bready = 1'b0;
    write_outstanding = 1'b0;
    response = int'(code);
  endtask

  task automatic axi_read(input logic [11:0] address, output int response, output logic [31:0] data);
    bit address_handshake;
    bit response_handshake;
    logic [1:0] code;
    int cycles;

    code = 2'b00;
    cycles = 0;
    data = '0;
    response = TIMED_OUT;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;

    // Address
    forever begin
      address_handshake = s_axi_arready;
      aclk_step();
      if (!aresetn) begin
        drop_read();
        response = ABORTED;
        return;
      end
      if (address_handshake) begin
        break;
      end
      cycles++;
      if (cycles > AXI_TIMEOUT_CYCLES) begin
        fail($sformatf("read of %03h not accepted within %0d aclk cycles", address, AXI_TIMEOUT_CYCLES));
        drop_read();
        return;
      end
    end
    s_axi_arvalid = 1'b0;
    read_accept_cycle = aclk_count;
    read_outstanding = 1'b1;
    s_axi_rready = 1'b1;

    // Data
    cycles = 0;
    forever begin
      response_handshake = s_axi_rvalid;
      code = s_axi_rresp;
      data = s_axi_rdata;
      aclk_step();
      if (!aresetn) begin
        drop_read();
        response = ABORTED;
        return;
      end
      if (response_handshake) begin
        break;
      end
      cycles++;
      if (cycles > AXI_TIMEOUT_CYCLES) begin
        fail($sformatf("no data for the read of %03h within %0d aclk cycles", address, AXI_TIMEOUT_CYCLES));
        drop_read();
        return;
      end
    end
    s_axi_rready = 1'b0;
    read_outstanding = 1'b0;
    response = int'(code);
  endtask

  task automatic expect_write(logic [11:0] address, logic [31:0] data, int expected, string context_text);
    int response;

    axi_write(address, data, response);
    if (response != expected) begin
      fail($sformatf("%s: write of %08h to %03h answered %s, expected %s", context_text, data, address,
                     response_name(response), response_name(expected)));
    end
  endtask

  task automatic expect_read(logic [11:0] address, int expected, logic [31:0] value, logic [31:0] mask,
                             string context_text);
    int response;
    logic [31:0] data;

    axi_read(address, response, data);
    if (response != expected) begin
      fail($sformatf("%s: read of %03h answered %s, expected %s", context_text, address,
                     response_name(response), response_name(expected)));
    end else if (expected == OKAY && (data & mask) != (value & mask)) begin
      fail($sformatf("%s: read of %03h returned %08h, expected %08h (mask %08h)", context_text, address,
                     data, value, mask));
    end
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    int response;

    axi_read(address, response, data);
    if (response != OKAY) begin
      fail($sformatf("read of %03h answered %s", address, response_name(response)));
    end
  endtask

  task automatic wait_idle(string context_text);
    logic [31:0] status;
    int polls;

    polls = 0;
    forever begin
      read_register(STATUS_ADDRESS, status);
      if ((status & STATUS_IDLE) != 0) begin
        break;
      end
      polls++;
      if (polls > 200) begin
        fail($sformatf("%s: STATUS.IDLE did not rise (STATUS %08h)", context_text, status));
        break;
      end
    end
  endtask

  // Reset pulses
  task automatic pulse_core_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic reset_all();
    drive_idle_bus();
    rst_n = 1'b0;
    aresetn = 1'b0;
    trst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    repeat (8) @(negedge clk);
    outputs_checked = 1'b1;
  endtask

  // Test access port driver
  // tms and tdi change on the falling edge of tck and tdo is taken on the
  // rising edge, where the port shifts.
  task automatic tap_step(input bit mode_select, input bit data_in, output bit data_out);
    @(negedge tck);
    tms = mode_select;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_move(bit mode_select, int steps);
    bit unused;

    repeat (steps) tap_step(mode_select, 1'b0, unused);
  endtask

  task automatic tap_test_reset();
    @(negedge tck);
    trst_n = 1'b0;
    @(negedge tck);
    @(negedge tck);
    trst_n = 1'b1;
  endtask

  // Both shifts start from Test-Logic-Reset or Run-Test/Idle and end in
  // Run-Test/Idle.
  task automatic tap_shift_ir(input logic [3:0] instruction, output logic [3:0] captured, input int pause_at = 0);
    bit unused;

    tap_move(1'b0, 1);
    tap_move(1'b1, 2);
    tap_move(1'b0, 2);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3 || i == pause_at - 1, instruction[i], captured[i]);
      if (i == pause_at - 1 && i != 3) begin
        tap_move(1'b0, 3);
        tap_move(1'b1, 1);
        tap_move(1'b0, 1);
      end
    end
    tap_step(1'b1, 1'b0, unused);
    -> tap_update_entered;
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_instruction(logic [3:0] instruction);
    logic [3:0] captured;

    tap_shift_ir(instruction, captured);
  endtask

  task automatic tap_shift_dr(input int length, input logic [63:0] data, output logic [63:0] captured);
    tap_shift_dr_paused(length, 0, data, captured);
  endtask

  // A pause after bit pause_at - 1 passes Exit1-DR, Pause-DR and Exit2-DR
  // and resumes the shift where it stopped.
  task automatic tap_shift_dr_paused(input int length, input int pause_at, input logic [63:0] data,
                                     output logic [63:0] captured);
    captured = '0;
    tap_move(1'b0, 1);
    tap_move(1'b1, 1);
    tap_move(1'b0, 2);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1 || i == pause_at - 1, data[i], captured[i]);
      if (i == pause_at - 1 && i != length - 1) begin
        tap_move(1'b0, 3);
        tap_move(1'b1, 1);
        tap_move(1'b0, 1);
      end
    end
    tap_move(1'b1, 1);
    tap_move(1'b0, 1);
  endtask

  task automatic tap_expect_idcode(string context_text);
    logic [63:0] captured;

    tap_shift_dr(32, 64'h0, captured);
    if (captured[31:0] != IDCODE_VALUE) begin
      fail($sformatf("%s: IDCODE %08h, expected %08h", context_text, captured[31:0], IDCODE_VALUE));
    end
  endtask

  // Script cases
  function automatic bit file_exists(string path);
    int handle;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(string name, output bit loaded);
    string directory;
    string path;
    int    input_lines;

    directory = {case_root, "/", name};
    loaded = 1'b0;
    if (!file_exists({directory, "/script.hex"})) begin
      fail($sformatf("case %s has no script.hex", directory));
      return;
    end
    for (int i = 0; i < SCRIPT_WORDS; i++) begin
      script_words[i] = '0;
    end
    $readmemh({directory, "/script.hex"}, script_words);
    if (file_exists({directory, "/input.hex"})) begin
      $readmemh({directory, "/input.hex"}, input_words);
    end
    for (int lane = 0; lane < 4; lane++) begin
      path = $sformatf("%s/expect%0d.hex", directory, lane);
      if (!file_exists(path)) begin
        fail($sformatf("case %s has no expect%0d.hex", directory, lane));
        return;
      end
      file_words[0] = '0;
      $readmemh(path, file_words);
      lane_count[lane] = int'(file_words[0]);
      if (lane_count[lane] > LANE_WORDS) begin
        fail($sformatf("expect%0d.hex lists %0d words, more than the bench holds", lane, lane_count[lane]));
        return;
      end
      for (int i = 0; i < lane_count[lane]; i++) begin
        lane_expected[lane][i] = file_words[i + 1][11:0];
      end
      lane_received[lane] = 0;
    end

    // Stream length, for runs that act in the middle of it
    stream_total = 0;
    input_lines = 0;
    for (int i = 0; i < SCRIPT_WORDS; i++) begin
      if (script_words[i][47:44] == COMMAND_END) begin
        break;
      end
      if (script_words[i][47:44] == COMMAND_STREAM) begin
        stream_total += int'(script_words[i][31:0]);
        input_lines += int'(script_words[i][31:0]);
      end
      if (script_words[i][47:44] == COMMAND_REPEAT) begin
        stream_total += 4 * int'(script_words[i][31:0]);
        input_lines += 4;
      end
    end
    if (input_lines > INPUT_WORDS) begin
      fail($sformatf("case %s streams %0d input lines, more than the bench holds", name, input_lines));
      return;
    end
    $display("case %s: %0d stream cycles, lanes expect %0d %0d %0d %0d words", name, stream_total,
             lane_count[0], lane_count[1], lane_count[2], lane_count[3]);
    loaded = 1'b1;
  endtask

  task automatic run_script(string name);
    logic [47:0] command;
    logic [3:0]  operation;
    logic [11:0] address;
    logic [31:0] data;
    int  response;
    logic [31:0] read_data;
    int  input_index;
    int  cycles;
    bit  draining;
    real mark_time;
    longint mark_words;
    real window_us;
    real rate;
    bit  post_pending;
    logic [11:0] post_address;
    logic [31:0] post_data;

    input_index = 0;
    post_pending = 1'b0;
    stream_position = 0;
    mark_time = 0.0;
    mark_words = 0;
    lanes_checked = 1'b1;
    for (int pc = 0; pc < SCRIPT_WORDS; pc++) begin
      command = script_words[pc];
      operation = command[47:44];
      address = command[43:32];
      data = command[31:0];
      case (operation)
        COMMAND_END: begin
          idle_cycles(64);
          for (int lane = 0; lane < 4; lane++) begin
            if (lane_received[lane] != lane_count[lane]) begin
              fail($sformatf("%s: lane %0d received %0d words, expected %0d", name, lane,
                             lane_received[lane], lane_count[lane]));
            end
          end
          $display("%s: script ended at line %0d, lanes received %0d %0d %0d %0d words", name, pc,
                   lane_received[0], lane_received[1], lane_received[2], lane_received[3]);
          break;
        end
        COMMAND_WRITE: begin
          idle_cycles(1);
          expect_write(address, data, OKAY, $sformatf("%s line %0d", name, pc));
        end
        COMMAND_READ: begin
          idle_cycles(1);
          axi_read(address, response, read_data);
          if (response != OKAY) begin
            fail($sformatf("%s line %0d: read of %03h answered %s", name, pc, address, response_name(response)));
          end else if (read_data != data) begin
            fail($sformatf("%s line %0d: read of %03h returned %08h, expected %08h", name, pc, address,
                           read_data, data));
          end
        end
        COMMAND_STREAM: begin
          stream_segment_end = stream_position + int'(data);

          // A posted write is presented with the stream cycle given in the
          // address field, and the stream goes on while it is served.
          fork
            repeat (int'(data)) begin
              @(negedge clk);
              drive_input_word(input_words[input_index]);
              input_index++;
              stream_position++;
            end
            if (post_pending) begin
              repeat (int'(address) + 1) @(negedge clk);
              expect_write(post_address, post_data, OKAY, $sformatf("%s line %0d", name, pc - 1));
            end
          join
          post_pending = 1'b0;
        end
        COMMAND_POST: begin
          post_pending = 1'b1;
          post_address = address;
          post_data = data;
        end
        COMMAND_REPEAT: begin
          stream_segment_end = stream_position + 4 * int'(data);
          repeat (int'(data)) begin
            for (int phase = 0; phase < 4; phase++) begin
              @(negedge clk);
              drive_input_word(input_words[input_index + phase]);
              stream_position++;
            end
          end
          input_index += 4;
        end
        COMMAND_IDLE: begin
          idle_cycles(int'(data));
        end
        COMMAND_WRITE_ERR: begin
          idle_cycles(1);
          expect_write(address, data, SLVERR, $sformatf("%s line %0d", name, pc));
        end
        COMMAND_DRAIN: begin
          cycles = 0;
          draining = 1'b1;
          while (draining) begin
            idle_cycles(1);
            draining = 1'b0;
            for (int lane = 0; lane < 4; lane++) begin
              if (lane_received[lane] < lane_count[lane]) begin
                draining = 1'b1;
              end
            end
            cycles++;
            if (draining && cycles > DRAIN_TIMEOUT_CYCLES) begin
              fail($sformatf("%s line %0d: lanes hold %0d %0d %0d %0d of %0d %0d %0d %0d words after %0d cycles",
                             name, pc, lane_received[0], lane_received[1], lane_received[2], lane_received[3],
                             lane_count[0], lane_count[1], lane_count[2], lane_count[3], DRAIN_TIMEOUT_CYCLES));
              draining = 1'b0;
            end
          end
        end
        COMMAND_MARK: begin
          // Marks are taken on a rising edge, between two lane samples, and
          // take no bus cycle.
          @(posedge clk);
          if (data[0]) begin
            mark_time = $realtime;
            mark_words = lane_words_total;
          end else begin
            window_us = ($realtime - mark_time) / 1000.0;
            rate = real'(lane_words_total - mark_words) / window_us;
            $display("%s: %0d lane words in %0.3f us, %0.1f MS/s", name, lane_words_total - mark_words, window_us,
                     rate);
            if (name == test_name) begin
              $display("FIGURE drive_start_ns %0.0f", mark_time);
              $display("FIGURE drive_end_ns %0.0f", $realtime);
              $display("FIGURE drive_msps %0.1f", rate);
            end
          end
        end
        default: begin
          fail($sformatf("%s line %0d: unknown command %012h", name, pc, command));
        end
      endcase
    end
    lanes_checked = 1'b0;
    script_done = 1'b1;
  endtask

  task automatic run_case(string name);
    bit loaded;

    script_done = 1'b0;
    load_case(name, loaded);
    if (loaded) begin
      run_script(name);
    end
    script_done = 1'b1;
  endtask

  // Random valid groups on the sample bus until stopped
  bit stream_stop = 1'b0;

  task automatic stream_random_groups(int maximum_groups);
    for (int group = 0; group < maximum_groups && !stream_stop; group++) begin
      for (int phase = 0; phase < 4; phase++) begin
        @(negedge clk);
        smp_valid = 1'b1;
        smp_phase = 2'(phase);
        smp_data = {$urandom, $urandom};
        servo_valid = 1'b0;
      end
    end
    @(negedge clk);
    drive_idle_bus();
  endtask

  // Resets
  // The workload runs with an aresetn pulse under a register read and a
  // trst_n pulse in the middle of its stream. The lanes must still match.
  task automatic disturb_workload();
    int response;
    logic [31:0] data;

    wait (script_done || (stream_position >= stream_total / 3 && stream_segment_end - stream_position >= 400));
    if (script_done) begin
      fail("workload has no stream segment long enough for the reset pulses");
      return;
    end
    $display("resets: aresetn and trst_n pulses at stream cycle %0d", stream_position);
    @(negedge clk);
    fork
      axi_read(MSE_ADDRESS, response, data);
      begin
        repeat (3) @(negedge clk);
        aresetn = 1'b0;
        repeat (6) @(negedge clk);
        aresetn = 1'b1;
      end
    join
    if (response != OKAY && response != ABORTED) begin
      fail($sformatf("read under aresetn answered %s", response_name(response)));
    end
    expect_read(ID_ADDRESS, OKAY, ID_VALUE, '1, "first read after aresetn in the workload");
    tap_test_reset();
    tap_expect_idcode("IDCODE during the workload");
    tap_test_reset();
  endtask

  task automatic check_ready_low(string context_text);
    if (s_axi_awready || s_axi_wready || s_axi_arready) begin
      fail($sformatf("%s: ready high (aw %b w %b ar %b) during rst_n", context_text, s_axi_awready,
                     s_axi_wready, s_axi_arready));
    end
  endtask

  // Kinds of transfer that a reset is swept over
  localparam int WINDOW_READ = 0;
  localparam int WINDOW_WRITE = 1;
  localparam int REGISTER_WRITE = 2;

  function automatic string kind_name(int kind);
    case (kind)
      WINDOW_READ: return "WIN_DATA read";
      WINDOW_WRITE: return "WIN_DATA write";
      default: return "TARGET write";
    endcase
  endfunction

  task automatic swept_transfer(int kind, logic [11:0] value, output int response, output logic [31:0] data);
    data = '0;
    case (kind)
      WINDOW_READ: axi_read(WIN_DATA_ADDRESS, response, data);
      WINDOW_WRITE: axi_write(WIN_DATA_ADDRESS, 32'(value), response);
      default: axi_write(TARGET_ADDRESS, 32'(value[6:0]), response);
    endcase
  endtask

  task automatic sweep_core_reset();
    logic [11:0] weight;
    logic [11:0] value;
    logic [31:0] data;
    logic [31:0] readback;
    int response;
    int first_response;
    logic [31:0] first_data;
    longint release_cycle;
    string where;
    int caught [3];
    string pattern [3];

    weight = 12'h2A5;
    caught = '{0, 0, 0};
    expect_write(CTRL_ADDRESS, 32'h0, OKAY, "core reset sweep setup");
    wait_idle("core reset sweep setup");
    expect_write(WIN_ADDR_ADDRESS, 32'h0, OKAY, "core reset sweep setup");
    expect_write(WIN_DATA_ADDRESS, 32'(weight), OKAY, "core reset sweep setup");

    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = -8; offset < 24; offset++) begin
        where = $sformatf("rst_n falling %0d clk cycles after the start of a %s", offset, kind_name(kind));
        value = 12'(12'h801 + 37 * offset + 401 * kind);
        first_response = OKAY;
        first_data = '0;
        release_cycle = 0;
        @(negedge clk);
        fork
          begin
            repeat (-offset) @(negedge clk);
            swept_transfer(kind, value, response, data);
          end
          begin
            repeat (offset) @(negedge clk);
            rst_n = 1'b0;
            for (int cycle = 0; cycle < 20; cycle++) begin
              @(negedge clk);
              if (cycle >= 12) begin
                check_ready_low(where);
              end
            end
            rst_n = 1'b1;
            release_cycle = aclk_count;

            // Access in the first cycle after the release, on the other channel
            if (kind == WINDOW_READ) begin
              axi_write(CAL_ADDRESS + 12'h8, 32'(value), first_response);
            end else begin
              axi_read(ID_ADDRESS, first_response, first_data);
              if (first_response == OKAY && first_data != ID_VALUE) begin
                fail($sformatf("%s: first read after release returned %08h", where, first_data));
              end
            end
            if (first_response != OKAY) begin
              fail($sformatf("%s: access in the first cycle after release answered %s", where,
                             response_name(first_response)));
            end
          end
        join

        // Exactly one response, and SLVERR only for a transfer caught by the reset
        if (response != OKAY && response != SLVERR) begin
          fail($sformatf("%s: answered %s", where, response_name(response)));
        end
        if (response == SLVERR) begin
          caught[kind]++;
        end
        pattern[kind] = {pattern[kind], (response == SLVERR) ? "E" : "."};
        if (kind == WINDOW_READ) begin
          if (read_accept_cycle > release_cycle && response != OKAY) begin
            fail($sformatf("%s: accepted after release but answered %s", where, response_name(response)));
          end
          if (response == OKAY && data != sign_extend_weight(weight)) begin
            fail($sformatf("%s: returned %08h, expected %08h", where, data, sign_extend_weight(weight)));
          end
          expect_read(CAL_ADDRESS + 12'h8, OKAY, 32'(value), 32'hFFFF, where);
        end else begin
          if (write_accept_cycle > release_cycle && response != OKAY) begin
            fail($sformatf("%s: accepted after release but answered %s", where, response_name(response)));
          end
        end
        if (kind == WINDOW_WRITE) begin
          read_register(WIN_DATA_ADDRESS, readback);
          if (response == OKAY && readback != sign_extend_weight(value)) begin
            fail($sformatf("%s: OKAY but the weight reads %08h, expected %08h", where, readback,
                           sign_extend_weight(value)));
          end
          if (response == SLVERR && readback != sign_extend_weight(value)
              && readback != sign_extend_weight(weight)) begin
            fail($sformatf("%s: weight reads %08h, neither old %03h nor new %03h", where, readback, weight, value));
          end
          weight = readback[11:0];
        end
        if (kind == REGISTER_WRITE && response == OKAY && write_accept_cycle > release_cycle) begin
          expect_read(TARGET_ADDRESS, OKAY, 32'(value[6:0]), 32'h7F, where);
        end
      end
    end

    // A sweep over the whole transfer must catch some of them
    for (int kind = 0; kind < 3; kind++) begin
      $display("resets: rst_n over a %s, offsets -8 to 23 (E for SLVERR): %s", kind_name(kind), pattern[kind]);
      if (caught[kind] == 0) begin
        fail($sformatf("no %s was answered SLVERR in the rst_n sweep", kind_name(kind)));
      end
    end

    // Nothing in flight, access in the first cycle after release
    for (int offset = 0; offset < 4; offset++) begin
      where = $sformatf("first access after rst_n, release phase %0d", offset);
      repeat (offset) @(negedge clk);
      pulse_core_reset(8);
      case (offset)
        0: expect_read(WIN_DATA_ADDRESS, OKAY, sign_extend_weight(weight), '1, where);
        1: begin
          weight = 12'h35C;
          expect_write(WIN_DATA_ADDRESS, 32'(weight), OKAY, where);
          expect_read(WIN_DATA_ADDRESS, OKAY, sign_extend_weight(weight), '1, where);
        end
        2: begin
          expect_write(TARGET_ADDRESS, 32'h55, OKAY, where);
          expect_read(TARGET_ADDRESS, OKAY, 32'h55, 32'h7F, where);
        end
        default: expect_read(ID_ADDRESS, OKAY, ID_VALUE, '1, where);
      endcase
    end
  endtask

  task automatic sweep_port_reset();
    logic [11:0] weight;
    logic [11:0] value;
    logic [31:0] data;
    logic [31:0] readback;
    int response;
    string where;
    int dropped [3];
    string pattern [3];

    weight = 12'h1C3;
    dropped = '{0, 0, 0};
    expect_write(WIN_ADDR_ADDRESS, 32'h0, OKAY, "aresetn sweep setup");
    expect_write(WIN_DATA_ADDRESS, 32'(weight), OKAY, "aresetn sweep setup");
    expect_write(TARGET_ADDRESS, 32'h11, OKAY, "aresetn sweep setup");

    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 24; offset++) begin
        where = $sformatf("aresetn %0d clk cycles into a %s", offset, kind_name(kind));
        value = 12'(12'h803 + 53 * offset + 307 * kind);
        @(negedge clk);
        fork
          swept_transfer(kind, value, response, data);
          begin
            repeat (offset) @(negedge clk);
            aresetn = 1'b0;
            repeat (6) @(negedge clk);
            aresetn = 1'b1;

            // A late completion must not answer this read
            expect_read(ID_ADDRESS, OKAY, ID_VALUE, '1, {where, ", first read after release"});
          end
        join

        if (response != OKAY && response != SLVERR && response != ABORTED) begin
          fail($sformatf("%s: answered %s", where, response_name(response)));
        end
        if (response == SLVERR) begin
          fail($sformatf("%s: SLVERR although the core was not reset", where));
        end
        if (response == ABORTED) begin
          dropped[kind]++;
        end
        pattern[kind] = {pattern[kind], (response == ABORTED) ? "A" : "."};
        case (kind)
          WINDOW_READ: begin
            if (response == OKAY && data != sign_extend_weight(weight)) begin
              fail($sformatf("%s: returned %08h, expected %08h", where, data, sign_extend_weight(weight)));
            end
          end
          WINDOW_WRITE: begin
            read_register(WIN_DATA_ADDRESS, readback);
            if (response == OKAY && readback != sign_extend_weight(value)) begin
              fail($sformatf("%s: OKAY but the weight reads %08h", where, readback));
            end
            if (readback != sign_extend_weight(value) && readback != sign_extend_weight(weight)) begin
              fail($sformatf("%s: weight reads %08h, neither old %03h nor new %03h", where, readback, weight,
                             value));
            end
            weight = readback[11:0];
          end
          default: begin
            read_register(TARGET_ADDRESS, readback);
            if (response == OKAY && readback[6:0] != value[6:0]) begin
              fail($sformatf("%s: OKAY but TARGET reads %08h", where, readback));
            end
          end
        endcase
      end
    end
    for (int kind = 0; kind < 3; kind++) begin
      $display("resets: aresetn over a %s, offsets 0 to 23 (A for dropped): %s", kind_name(kind), pattern[kind]);
    end
  endtask

  // rst_n in the middle of traffic
  // The workload leaves the channel enabled. The reset clears ENABLE, so
  // once it has passed the synchronizer the detector bus stays at zero
  // while groups keep arriving, and the first access after the release is
  // served.
  task automatic core_reset_in_traffic();
    longint words;
    bit checking;

    words = lane_words_total;
    checking = 1'b0;
    stream_stop = 1'b0;
    fork
      stream_random_groups(300);
      begin
        repeat (200) @(negedge clk);
        if (lane_words_total == words) begin
          fail("no detector-bus output before the rst_n in traffic");
        end
        rst_n = 1'b0;
        repeat (4) @(negedge clk);
        checking = 1'b1;
        repeat (8) @(negedge clk);
        rst_n = 1'b1;
        expect_read(CTRL_ADDRESS, OKAY, 32'h0, '1, "first access after rst_n in traffic");
        expect_read(STATUS_ADDRESS, OKAY, STATUS_IDLE, STATUS_IDLE, "STATUS after rst_n in traffic");
        repeat (100) @(negedge clk);
        stream_stop = 1'b1;
        checking = 1'b0;
      end
      while (!stream_stop) begin
        @(negedge clk);
        if (checking && det_data != '0) begin
          fail($sformatf("det_data %012h after rst_n in traffic", det_data));
        end
      end
    join
  endtask

  task automatic test_resets();
    fork
      run_case("workload");
      disturb_workload();
    join
    core_reset_in_traffic();
    sweep_core_reset();
    sweep_port_reset();
  endtask

  // aresetn against a port in every state
  // aresetn falls between aclk edges E0 and E1 and rises between E(n) and
  // E(n+1), at the same clk phase, so n aclk edges see it low. Every valid
  // and ready output must be low from E2 until E(n+1), where the host
  // already holds BREADY and RREADY high, and the dropped transfer is never
  // answered afterwards.
  localparam int PORT_WRITE_ANSWERED = 0;
  localparam int PORT_READ_ANSWERED = 1;
  localparam int PORT_WRITE_READY = 2;
  localparam int PORT_READ_READY = 3;
  localparam int PORT_READ_WAITING = 4;
  localparam int PORT_STATES = 5;
  localparam int PORT_SETUP_CYCLES = 200;
  localparam int PORT_QUIET_CYCLES = 24;

  function automatic string port_state_name(int state);
    case (state)
      PORT_WRITE_ANSWERED: return "BVALID high with BREADY low";
      PORT_READ_ANSWERED: return "RVALID high with RREADY low";
      PORT_WRITE_READY: return "AWREADY or WREADY high";
      PORT_READ_READY: return "ARREADY high";
      default: return "read accepted and not yet answered";
    endcase
  endfunction

  function automatic string port_outputs_high();
    string names;

    names = "";
    if (s_axi_awready) names = {names, " AWREADY"};
    if (s_axi_wready) names = {names, " WREADY"};
    if (s_axi_bvalid) names = {names, " BVALID"};
    if (s_axi_arready) names = {names, " ARREADY"};
    if (s_axi_rvalid) names = {names, " RVALID"};
    return names;
  endfunction

  // Leaves the port in the given state at a falling clk edge half a clk
  // cycle after an aclk edge
  task automatic port_setup(int state, output bit reached);
    bit address_done;
    bit data_done;
    bit address_handshake;
    bit data_handshake;
    int cycles;

    reached = 1'b0;
    cycles = 0;
    @(negedge clk);
    if (!aclk) begin
      @(negedge clk);
    end
    case (state)
      PORT_WRITE_ANSWERED, PORT_WRITE_READY: begin
        s_axi_awaddr = TARGET_ADDRESS;
        s_axi_wdata = 32'h33;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        address_done = 1'b0;
        data_done = 1'b0;
        while (cycles < PORT_SETUP_CYCLES) begin
          if (state == PORT_WRITE_READY && (s_axi_awready || s_axi_wready)) begin
            reached = 1'b1;
            return;
          end
          if (address_done && data_done) begin
            break;
          end
          address_handshake = s_axi_awvalid && s_axi_awready;
          data_handshake = s_axi_wvalid && s_axi_wready;
          aclk_step();
          cycles++;
          if (address_handshake) begin
            s_axi_awvalid = 1'b0;
            address_done = 1'b1;
          end
          if (data_handshake) begin
            s_axi_wvalid = 1'b0;
            data_done = 1'b1;
          end
        end
        write_outstanding = 1'b1;
        while (cycles < PORT_SETUP_CYCLES && !s_axi_bvalid) begin
          aclk_step();
          cycles++;
        end
        reached = s_axi_bvalid;
      end
      default: begin
        s_axi_araddr = (state == PORT_READ_WAITING) ? WIN_DATA_ADDRESS : ID_ADDRESS;
        s_axi_arvalid = 1'b1;
        while (cycles < PORT_SETUP_CYCLES) begin
          if (state == PORT_READ_READY && s_axi_arready) begin
            reached = 1'b1;
            return;
          end
          address_handshake = s_axi_arready;
          aclk_step();
          cycles++;
          if (address_handshake) begin
            break;
          end
        end
        s_axi_arvalid = 1'b0;
        read_outstanding = 1'b1;
        if (state == PORT_READ_WAITING) begin
          reached = !s_axi_rvalid && cycles < PORT_SETUP_CYCLES;
          return;
        end
        while (cycles < PORT_SETUP_CYCLES && !s_axi_rvalid) begin
          aclk_step();
          cycles++;
        end
        reached = s_axi_rvalid;
      end
    endcase

    // Answered, and held for a while with the host not ready
    repeat (2) aclk_step();
    reached = reached && (state == PORT_WRITE_ANSWERED ? s_axi_bvalid : s_axi_rvalid);
  endtask

  task automatic port_reset_case(int state, bit late, int edges_low);
    string where;
    string phase;
    string outputs;
    string seen;
    bit    reached;
    int    edges;
    logic [6:0] value;

    phase = "first";
    if (late) begin
      phase = "second";
    end
    where = $sformatf("aresetn over %s, low %0d aclk cycles from the %s clk cycle after E0", port_state_name(state),
                      edges_low, phase);
    value = 7'(7'h15 + 13 * (PORT_STATES * edges_low + 2 * state + int'(late)));
    expect_write(WIN_ADDR_ADDRESS, window_address(1, 2, 3, 4), OKAY, {where, ", setup"});
    port_setup(state, reached);
    if (!reached) begin
      fail($sformatf("%s: the port did not reach that state", where));
    end

    // E0 is the aclk edge half a clk cycle back
    if (late) begin
      @(negedge clk);
    end
    aresetn = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    write_outstanding = 1'b0;
    read_outstanding = 1'b0;
    seen = "";
    edges = 0;
    while (edges <= edges_low) begin
      @(negedge clk);
      if (aclk) begin
        edges++;
      end

      // Release at the phase of the fall, with the host ready from then on
      if (edges == edges_low && aclk == !late) begin
        aresetn = 1'b1;
        s_axi_bready = 1'b1;
        s_axi_rready = 1'b1;
      end

      if (edges >= 2 && edges <= edges_low) begin
        outputs = port_outputs_high();
        if (outputs != "") begin
          seen = {seen, $sformatf(" E%0d", edges)};
          if (!aclk) begin
            seen = {seen, " + 1 clk"};
          end
          seen = {seen, ":", outputs, ";"};
        end
        if (!aclk && s_axi_bvalid && s_axi_bready) begin
          seen = {seen, $sformatf(" write response handshake at E%0d;", edges + 1)};
        end
        if (!aclk && s_axi_rvalid && s_axi_rready) begin
          seen = {seen, $sformatf(" read response handshake at E%0d;", edges + 1)};
        end
      end
    end
    if (seen != "") begin
      fail($sformatf("%s: outputs high after E2 and before E%0d, at%s", where, edges_low + 1, seen));
    end

    // The transfer caught by the reset gets no response
    repeat (PORT_QUIET_CYCLES) begin
      if (s_axi_bvalid || s_axi_rvalid) begin
        fail($sformatf("%s: %s after the reset, with no transfer accepted since", where,
                       s_axi_bvalid ? "BVALID" : "RVALID"));
        break;
      end
      aclk_step();
    end
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;

    // The port serves the next transfers
    expect_read(ID_ADDRESS, OKAY, ID_VALUE, '1, {where, ", first read after"});
    expect_write(TARGET_ADDRESS, 32'(value), OKAY, {where, ", first write after"});
    expect_read(TARGET_ADDRESS, OKAY, 32'(value), 32'h7F, {where, ", read back"});
  endtask

  task automatic test_port_reset_states();
    for (int edges_low = 2; edges_low <= 3; edges_low++) begin
      for (int state = 0; state < PORT_STATES; state++) begin
        for (int late = 0; late < 2; late++) begin
          port_reset_case(state, late[0], edges_low);
        end
      end
    end
  endtask

  // rst_n against the register port
  // f is the first clk edge that samples rst_n low and r the first that
  // samples it high again. The core reset acts at f + 3 and ends at r + 3,
  // so the port's ready outputs are low after each of the edges f + 3 to
  // r + 2 and it takes no transfer on the edges f + 4 to r + 3. A transfer
  // taken after the reset is answered normally.
  localparam int CORE_QUIET = 0;
  localparam int CORE_READ_AT_FALL = 1;
  localparam int CORE_WRITE_AT_FALL = 2;
  localparam int CORE_READ_AT_RISE = 3;
  localparam int CORE_WRITE_AT_RISE = 4;
  localparam int CORE_KINDS = 5;
  localparam logic [6:0] CORE_TARGET_BEFORE = 7'h2A;

  function automatic string core_kind_name(int kind);
    case (kind)
      CORE_QUIET: return "no access";
      CORE_READ_AT_FALL: return "ID read presented as rst_n falls";
      CORE_WRITE_AT_FALL: return "TARGET write presented as rst_n falls";
      CORE_READ_AT_RISE: return "TARGET read presented";
      default: return "TARGET write presented";
    endcase
  endfunction

  task automatic core_reset_port_case(int kind, bit fall_on_aclk, int low_cycles, int after_rise);
    string where;
    string ready_seen;
    string problem;
    longint fall_edge;
    longint rise_edge;
    longint handshake_edge;
    logic [6:0] value;
    logic [31:0] data;
    logic [31:0] readback;
    int response;
    bit done;

    where = core_kind_name(kind);
    if (kind >= CORE_READ_AT_RISE) begin
      where = {where, $sformatf(" %0d clk cycles after rst_n rises", after_rise)};
    end
    where = {where, $sformatf(", rst_n low %0d clk cycles, f ", low_cycles)};
    if (fall_on_aclk) begin
      where = {where, "an aclk edge"};
    end else begin
      where = {where, "between aclk edges"};
    end
    value = 7'(7'h41 + 11 * (CORE_KINDS * low_cycles + kind) + 3 * after_rise + int'(fall_on_aclk));
    expect_write(TARGET_ADDRESS, 32'(CORE_TARGET_BEFORE), OKAY, {where, ", setup"});
    idle_cycles(4);

    // The next clk edge is f
    @(negedge clk);
    if ((aclk == 1'b0) != fall_on_aclk) begin
      @(negedge clk);
    end
    fall_edge = clk_count + 1;
    rise_edge = fall_edge + low_cycles;
    handshake_edge = 0;
    ready_seen = "";
    response = OKAY;
    data = '0;
    done = 1'b0;
    rst_n = 1'b0;
    fork
      begin
        repeat (low_cycles) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        case (kind)
          CORE_READ_AT_FALL: axi_read(ID_ADDRESS, response, data);
          CORE_WRITE_AT_FALL: axi_write(TARGET_ADDRESS, 32'(value), response);
          CORE_READ_AT_RISE: begin
            repeat (low_cycles + after_rise) @(negedge clk);
            axi_read(TARGET_ADDRESS, response, data);
          end
          CORE_WRITE_AT_RISE: begin
            repeat (low_cycles + after_rise) @(negedge clk);
            axi_write(TARGET_ADDRESS, 32'(value), response);
          end
          default: repeat (low_cycles + 8) @(negedge clk);
        endcase
        done = 1'b1;
      end

      // Ports are read just after each falling edge, once the master has
      // driven its inputs for the coming edge.
      begin
        #1;
        while (!done) begin
          if (clk_count >= fall_edge + 3 && clk_count <= rise_edge + 2
              && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
            ready_seen = {ready_seen, $sformatf(" f + %0d", clk_count - fall_edge)};
          end
          if (!aclk && handshake_edge == 0
              && ((s_axi_arvalid && s_axi_arready) || (s_axi_awvalid && s_axi_awready)
                  || (s_axi_wvalid && s_axi_wready))) begin
            handshake_edge = clk_count + 1;
          end
          @(negedge clk);
          #1;
        end
      end
    join

    // Taken before the core reset, in it or after it
    problem = "";
    if (ready_seen != "") begin
      problem = {problem, $sformatf(" ready high after the edges%s (r = f + %0d);", ready_seen, low_cycles)};
    end
    if (kind != CORE_QUIET) begin
      if (handshake_edge == 0) begin
        problem = {problem, " no handshake seen;"};
      end else if (handshake_edge >= fall_edge + 4 && handshake_edge <= rise_edge + 3) begin
        problem = {problem, $sformatf(" taken at f + %0d, inside the core reset (f + 3 to r + 3), answered %s;",
                                      handshake_edge - fall_edge, response_name(response))};
      end else if (handshake_edge < fall_edge + 4) begin
        if (response != OKAY && response != SLVERR) begin
          problem = {problem, $sformatf(" taken at f + %0d and answered %s;", handshake_edge - fall_edge,
                                        response_name(response))};
        end
      end else if (response != OKAY) begin
        problem = {problem, $sformatf(" taken at r + %0d, after the core reset, but answered %s;",
                                      handshake_edge - rise_edge, response_name(response))};
      end else begin
        case (kind)
          CORE_READ_AT_FALL: begin
            if (data != ID_VALUE) begin
              problem = {problem, $sformatf(" ID read returned %08h;", data)};
            end
          end
          CORE_READ_AT_RISE: begin
            if (data != 32'h0) begin
              problem = {problem, $sformatf(" TARGET read returned %08h, not its reset value 0;", data)};
            end
          end
          default: begin
            read_register(TARGET_ADDRESS, readback);
            if (readback[6:0] != value) begin
              problem = {problem, $sformatf(" TARGET written %02h reads back %08h;", value, readback)};
            end
          end
        endcase
      end
    end
    if (problem != "") begin
      fail({where, ":", problem});
    end
    expect_read(ID_ADDRESS, OKAY, ID_VALUE, '1, {where, ", next read"});
  endtask

  task automatic test_core_reset_port();
    int lengths [3] = '{4, 5, 10};

    foreach (lengths[i]) begin
      for (int kind = 0; kind < CORE_KINDS; kind++) begin
        for (int on_aclk = 0; on_aclk < 2; on_aclk++) begin
          for (int after_rise = 0; after_rise < (kind >= CORE_READ_AT_RISE ? 3 : 1); after_rise++) begin
            core_reset_port_case(kind, on_aclk[0], lengths[i], after_rise);
          end
        end
      end
    end
  endtask

  // Register map
  // Unused bits read 0. Unmapped addresses and writes to read-only
  // registers answer SLVERR.
  task automatic check_register(logic [11:0] address, logic [31:0] mask);
    expect_write(address, '1, OKAY, "register map");
    expect_read(address, OKAY, mask, '1, "register map, all ones written");
    expect_write(address, '0, OKAY, "register map");
    expect_read(address, OKAY, '0, '1, "register map, zero written");
  endtask

  task automatic test_register_map();
    logic [11:0] unmapped [8];

    expect_read(ID_ADDRESS, OKAY, ID_VALUE, '1, "ID");
    check_register(DELAY_ADDRESS, 32'hFF);
    check_register(TARGET_ADDRESS, 32'h7F);
    check_register(LMS_SHIFT_ADDRESS, 32'hF);
    check_register(LOOP_ADDRESS, 32'h1F1F);
    check_register(BIN_SHIFT_ADDRESS, 32'hF);
    check_register(MSE_WINDOW_ADDRESS, 32'hF);
    check_register(WIN_ADDR_ADDRESS, 32'h3FFF);
    check_register(MSE_LIMIT_ADDRESS, 32'hFFFF);
    for (int track = 0; track < 16; track++) begin
      check_register(CAL_ADDRESS + 12'(4 * track), 32'hFFFF);
    end

    // CTRL sets ENABLE, so LEAD_ROW must stay put until the channel is idle
    expect_write(CTRL_ADDRESS, '1, OKAY, "CTRL all ones while idle");
    expect_read(CTRL_ADDRESS, OKAY, 32'hF, '1, "CTRL all ones while idle");
    expect_write(CTRL_ADDRESS, CTRL_LEAD_ROW, OKAY, "CTRL disable keeping LEAD_ROW");
    wait_idle("CTRL disable");
    expect_write(CTRL_ADDRESS, '0, OKAY, "CTRL zero while idle");
    expect_read(CTRL_ADDRESS, OKAY, '0, '1, "CTRL zero while idle");

    // Read-only and unmapped
    expect_write(ID_ADDRESS, 32'h0, SLVERR, "write to ID");
    expect_write(STATUS_ADDRESS, '1, SLVERR, "write to STATUS");
    expect_write(MBIST_STATUS_ADDRESS, '1, SLVERR, "write to MBIST_STATUS");
    expect_write(MSE_ADDRESS + 12'h3C, '1, SLVERR, "write to MSE[15]");
    expect_read(ID_ADDRESS, OKAY, ID_VALUE, '1, "ID after a refused write");

    // MSE_ALARM only clears, and nothing has set it
    expect_write(MSE_ALARM_ADDRESS, '1, OKAY, "MSE_ALARM all ones");
    expect_read(MSE_ALARM_ADDRESS, OKAY, '0, '1, "MSE_ALARM after all ones");
    expect_read(STATUS_ADDRESS, OKAY, '0, STATUS_ALARM, "STATUS.ALARM with MSE_ALARM clear");

    // Strobes and protection are ignored
    s_axi_wstrb = 4'b0001;
    s_axi_awprot = 3'b111;
    expect_write(LOOP_ADDRESS, 32'h1F1F, OKAY, "write with one strobe");
    s_axi_wstrb = 4'hF;
    s_axi_awprot = 3'b000;
    expect_read(LOOP_ADDRESS, OKAY, 32'h1F1F, '1, "write with one strobe");
    unmapped = '{12'h02C, 12'h040, 12'h0F8, 12'h0FC, 12'h140, 12'h1FC, 12'h240, 12'hFFC};
    foreach (unmapped[i]) begin
      expect_write(unmapped[i], '1, SLVERR, "unmapped write");
      expect_read(unmapped[i], SLVERR, '0, '0, "unmapped read");
    end

    // Bit 11 of the address takes part in the decode
    expect_write(TARGET_ADDRESS | 12'h800, 32'h2B, SLVERR, "write to TARGET + 0x800");
    expect_write(CAL_ADDRESS + 12'h810, 32'h1234, SLVERR, "write to CAL[4] + 0x800");
    expect_read(ID_ADDRESS | 12'h800, SLVERR, '0, '0, "read of ID + 0x800");
    expect_read(TARGET_ADDRESS | 12'h800, SLVERR, '0, '0, "read of TARGET + 0x800");
    expect_write(MSE_LIMIT_ADDRESS | 12'h800, 32'h60, SLVERR, "write to MSE_LIMIT + 0x800");
    expect_write(MSE_ALARM_ADDRESS | 12'h800, '1, SLVERR, "write to MSE_ALARM + 0x800");
    expect_read(MSE_LIMIT_ADDRESS | 12'h800, SLVERR, '0, '0, "read of MSE_LIMIT + 0x800");
    expect_read(MSE_ALARM_ADDRESS | 12'h800, SLVERR, '0, '0, "read of MSE_ALARM + 0x800");
    expect_read(MSE_LIMIT_ADDRESS, OKAY, 32'h0, '1, "MSE_LIMIT after a write above 0x7FF");
    expect_read(TARGET_ADDRESS, OKAY, 32'h0, '1, "TARGET after a write above 0x7FF");
    expect_read(CAL_ADDRESS + 12'h10, OKAY, 32'h0, '1, "CAL[4] after a write above 0x7FF");
  endtask

  // Enable with the MSE model cleared, as the monitors are. The channel is
  // idle before every enable, so no older sample can still arrive. Rounds
  // with adaptation leave a window part-filled at the next enable, and one
  // MSE register is read after each of them, because the last window of a
  // round can come out the same with or without the clear.
  task automatic enable_channel(logic [31:0] control, string context_text);
    mse_model_clear();
    expect_write(CTRL_ADDRESS, control | CTRL_ENABLE, OKAY, context_text);
  endtask

  task automatic check_mse(int track, string context_text);
    if (!mse_seen[track]) begin
      fail($sformatf("%s: no MSE window of track %0d completed", context_text, track));
    end else begin
      expect_read(MSE_ADDRESS + 12'(4 * track), OKAY, 32'(mse_published[track]), '1,
                  $sformatf("%s, MSE[%0d]", context_text, track));
    end
  endtask

  // Weight saturation
  // With LOOP_EN low p stays 0, where the interpolator passes x[n-3] through
  // unchanged, so constant samples give tap lines that the bench can follow.
  // While |y| stays below TARGET, sign-error LMS moves every weight away
  // from zero, so each track starts near a bound and is pushed into it. A
  // second round at a low TARGET pulls the weights back inside.
  localparam int READER_TAPS = WORD_WEIGHTS / 2;
  localparam int SATURATION_GROUPS = 48;
  localparam int SATURATION_TIMEOUT_CYCLES = 400;

  int saturation_model [16][WORD_WEIGHTS];
  int saturation_clamps [16][2];

  function automatic int saturate(int value, int bits);
    int high;

    high = (1 << (bits - 1)) - 1;
    if (value > high) begin
      return high;
    end
    if (value < -high - 1) begin
      return -high - 1;
    end
    return value;
  endfunction

  function automatic int sign_of(int value);
    return (value > 0) ? 1 : (value < 0) ? -1 : 0;
  endfunction

  // Every track in a bin of its own
  function automatic int saturation_bin(int track);
    return (37 * track + 5) % 64;
  endfunction

  // |sample 0| + |sample 1| is at most 12, which keeps |y| below 127 with
  // every weight at a bound.
  function automatic int saturation_magnitude(int track, int row);
    return (row == 0) ? 1 + track % 6 : 1 + (5 * track + 2) % 6;
  endfunction

  function automatic int saturation_sample(int track, int row);
    return ((track + track / 4) % 2 == 0) ? saturation_magnitude(track, row) : -saturation_magnitude(track, row);
  endfunction

  // Local tracks 0 and 1 go to +2047, local tracks 2 and 3 to -2048
  function automatic int saturation_start(int track, int index);
    int offset;

    offset = 4 * ((3 * index + track) % 13) * saturation_magnitude(track, index / READER_TAPS);
    return (track < 8) ? 2047 - offset : -2048 + offset;
  endfunction

  // Lane words and weights of one round, following the arithmetic slot by slot
  task automatic model_saturation_round(int target, int lms_shift, int pairs);
    int line [2][2][READER_TAPS];
    int error_sign [2];
    int total;
    int y;
    int decision;
    int half;
    int gradient;
    int difference;
    int index;

    half = (lms_shift == 0) ? 0 : 1 << (lms_shift - 1);
    for (int lane = 0; lane < 4; lane++) begin
      lane_count[lane] = 8 * pairs;
      lane_received[lane] = 0;
    end

    for (int track = 0; track < 16; track++) begin
      saturation_clamps[track][0] = 0;
      saturation_clamps[track][1] = 0;
      for (int slot = 0; slot < 2 * pairs; slot++) begin
        total = 0;
        for (int row = 0; row < 2; row++) begin
          for (int tap = 0; tap < READER_TAPS; tap++) begin
            line[slot % 2][row][tap] = (slot - 3 - tap >= 0) ? saturation_sample(track, row) : 0;
            total += saturation_model[track][READER_TAPS * row + tap] * line[slot % 2][row][tap];
          end
        end
        y = saturate((total + 512) >>> 10, 8);
        decision = (y >= 0) ? 1 : -1;
        error_sign[slot % 2] = sign_of(y - decision * target);
        lane_expected[track % 4][8 * (slot / 2) + 2 * (track / 4) + slot % 2] =
          {1'b1, 2'(track / 4), y >= 0, 8'(y)};

        // Weight update once a pair
        if (slot % 2 == 1) begin
          for (int row = 0; row < 2; row++) begin
            for (int tap = 0; tap < READER_TAPS; tap++) begin
              index = READER_TAPS * row + tap;
              gradient = error_sign[0] * line[0][row][tap] + error_sign[1] * line[1][row][tap];
              difference = saturation_model[track][index] - ((gradient + half) >>> lms_shift);
              if (difference != saturate(difference, 12)) begin
                saturation_clamps[track][row]++;
              end
              saturation_model[track][index] = saturate(difference, 12);
            end
          end
        end
      end
    end
  endtask

  task automatic check_saturation_weights(string context_text);
    for (int track = 0; track < 16; track++) begin
      for (int index = 0; index < WORD_WEIGHTS; index++) begin
        expect_write(WIN_ADDR_ADDRESS, window_address(track % 4, track / 4, saturation_bin(track), index), OKAY,
                     context_text);
        expect_read(WIN_DATA_ADDRESS, OKAY, sign_extend_weight(12'(saturation_model[track][index])), '1,
                    $sformatf("%s, track %0d weight %0d", context_text, track, index));
      end
    end
  endtask

  task automatic saturation_round(int target, int lms_shift);
    string where;
    int cycles;
    bit waiting;

    where = $sformatf("saturation at TARGET %0d and LMS_SHIFT %0d", target, lms_shift);
    expect_write(TARGET_ADDRESS, 32'(target), OKAY, where);
    expect_write(LMS_SHIFT_ADDRESS, 32'(lms_shift), OKAY, where);
    model_saturation_round(target, lms_shift, SATURATION_GROUPS / 2);

    // Stream
    lanes_checked = 1'b1;
    expect_write(CTRL_ADDRESS, CTRL_ENABLE | CTRL_ADAPT_EN, OKAY, where);
    idle_cycles(16);
    for (int group = 0; group < SATURATION_GROUPS; group++) begin
      for (int phase = 0; phase < 4; phase++) begin
        @(negedge clk);
        smp_valid = 1'b1;
        smp_phase = 2'(phase);
        for (int lane = 0; lane < 4; lane++) begin
          smp_data[16*lane +: 8] = 8'(saturation_sample(4 * phase + lane, 0));
          smp_data[16*lane + 8 +: 8] = 8'(saturation_sample(4 * phase + lane, 1));
        end
      end
    end
    @(negedge clk);
    drive_idle_bus();

    // Drain
    cycles = 0;
    waiting = 1'b1;
    while (waiting && cycles < SATURATION_TIMEOUT_CYCLES) begin
      idle_cycles(1);
      cycles++;
      waiting = 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_received[lane] < lane_count[lane]) begin
          waiting = 1'b1;
        end
      end
    end
    expect_write(CTRL_ADDRESS, CTRL_ADAPT_EN, OKAY, where);
    wait_idle(where);
    lanes_checked = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_received[lane] != lane_count[lane]) begin
        fail($sformatf("%s: lane %0d received %0d words, expected %0d", where, lane, lane_received[lane],
                       lane_count[lane]));
      end
    end

    check_saturation_weights(where);
  endtask

  task automatic test_saturation();
    int at_bound;
    int clamped;

    expect_write(CTRL_ADDRESS, 32'h0, OKAY, "saturation setup");
    wait_idle("saturation setup");
    expect_write(DELAY_ADDRESS, 32'h0, OKAY, "saturation setup");
    expect_write(BIN_SHIFT_ADDRESS, 32'h0, OKAY, "saturation setup");
    for (int track = 0; track < 16; track++) begin
      expect_write(CAL_ADDRESS + 12'(4 * track), 32'(saturation_bin(track)), OKAY, "saturation setup");
    end
    @(negedge clk);
    servo_valid = 1'b1;
    servo_pos = 16'h0;
    @(negedge clk);
    drive_idle_bus();

    for (int track = 0; track < 16; track++) begin
      for (int index = 0; index < WORD_WEIGHTS; index++) begin
        saturation_model[track][index] = saturation_start(track, index);
        expect_write(WIN_ADDR_ADDRESS, window_address(track % 4, track / 4, saturation_bin(track), index), OKAY,
                     "saturation setup");
        expect_write(WIN_DATA_ADDRESS, 32'(saturation_model[track][index]), OKAY, "saturation setup");
      end
    end
    check_saturation_weights("saturation, weights as loaded");

    // Into the bounds, then back inside
    saturation_round(127, 0);
    clamped = 0;
    at_bound = 0;
    for (int track = 0; track < 16; track++) begin
      if (saturation_clamps[track][0] == 0 || saturation_clamps[track][1] == 0) begin
        fail($sformatf("saturation: track %0d clamped %0d and %0d times by reader, both must reach the bound",
                       track, saturation_clamps[track][0], saturation_clamps[track][1]));
      end
      clamped += saturation_clamps[track][0] + saturation_clamps[track][1];
      for (int index = 0; index < WORD_WEIGHTS; index++) begin
        if (saturation_model[track][index] == 2047 || saturation_model[track][index] == -2048) begin
          at_bound++;
        end
      end
    end
    $display("saturation: %0d clamped updates, %0d of 160 weights end at a bound", clamped, at_bound);
    saturation_round(16, 2);
  endtask

  // Coefficient window
  task automatic test_window();
    logic [31:0] address;
    logic [31:0] untouched [WORD_WEIGHTS];
    logic [11:0] weight;
    logic [11:0] value;
    logic [31:0] readback;
    int response;
    int refused;
    string where;

    test_register_map();

    // Every track in bin 0
    expect_write(BIN_SHIFT_ADDRESS, 32'h0, OKAY, "window setup");
    for (int track = 0; track < 16; track++) begin
      expect_write(CAL_ADDRESS + 12'(4 * track), 32'h0, OKAY, "window setup");
    end
    expect_write(DELAY_ADDRESS, 32'h0, OKAY, "window setup");
    expect_write(TARGET_ADDRESS, 32'd42, OKAY, "window setup");
    expect_write(MSE_WINDOW_ADDRESS, 32'd3, OKAY, "window setup");
    mse_target = 42;
    mse_window = 3;
    mse_model_on = 1'b1;
    @(negedge clk);
    servo_valid = 1'b1;
    servo_pos = 16'h0;
    @(negedge clk);
    drive_idle_bus();

    // Local track 3 of partition 0 is the last one of every frame
    address = window_address(0, 3, 0, 0);
    weight = 12'h2C7;
    expect_write(WIN_ADDR_ADDRESS, address, OKAY, "window setup");
    expect_write(WIN_DATA_ADDRESS, 32'(weight), OKAY, "window setup");
    expect_read(WIN_DATA_ADDRESS, OKAY, sign_extend_weight(weight), '1, "window setup");

    // Refusals while enabled
    expect_read(STATUS_ADDRESS, OKAY, STATUS_IDLE | STATUS_DRAINED, STATUS_IDLE | STATUS_DRAINED, "STATUS idle");
    enable_channel(CTRL_LOOP_EN, "enable");
    expect_read(STATUS_ADDRESS, OKAY, 32'h0, STATUS_IDLE | STATUS_DRAINED, "STATUS while enabled");
    expect_write(WIN_DATA_ADDRESS, 32'h155, SLVERR, "window write while enabled");
    expect_read(WIN_DATA_ADDRESS, SLVERR, 32'h0, 32'h0, "window read while enabled");
    expect_write(DELAY_ADDRESS, 32'h5, SLVERR, "DELAY write while enabled");
    expect_write(CTRL_ADDRESS, CTRL_ENABLE | CTRL_LOOP_EN | CTRL_LEAD_ROW, SLVERR, "LEAD_ROW change while enabled");
    expect_write(MBIST_CTRL_ADDRESS, 32'h1, SLVERR, "MBIST start while enabled");
    expect_write(TARGET_ADDRESS, 32'd42, OKAY, "TARGET write while enabled");
    expect_write(CAL_ADDRESS + 12'h3C, 32'h0, OKAY, "CAL write while enabled");
    expect_write(BIN_SHIFT_ADDRESS, 32'h0, OKAY, "BIN_SHIFT write while enabled");
    expect_read(DELAY_ADDRESS, OKAY, 32'h0, 32'hFF, "DELAY after a refused write");
    expect_read(CTRL_ADDRESS, OKAY, CTRL_ENABLE | CTRL_LOOP_EN, 32'hF, "CTRL after a refused write");
    expect_read(STATUS_ADDRESS, OKAY, 32'h0, STATUS_MBIST_BUSY, "STATUS after a refused MBIST start");
    expect_write(CTRL_ADDRESS, CTRL_LOOP_EN, OKAY, "disable");
    wait_idle("after the first disable");
    expect_read(STATUS_ADDRESS, OKAY, STATUS_DRAINED, STATUS_DRAINED, "STATUS after the first disable");
    expect_read(WIN_DATA_ADDRESS, OKAY, sign_extend_weight(weight), '1, "weight after refused writes");

    // Write of the last-read word at every delay after the disable
    // Adaptation is off, so the write-back returns the word unchanged and
    // a refused write must leave the old weight.
    for (int tap = 1; tap < WORD_WEIGHTS; tap++) begin
      expect_write(WIN_ADDR_ADDRESS, window_address(0, 3, 0, tap), OKAY, "weights before the writes");
      read_register(WIN_DATA_ADDRESS, untouched[tap]);
    end
    expect_write(WIN_ADDR_ADDRESS, address, OKAY, "window setup");
    refused = 0;
    for (int delay = 0; delay <= 16; delay++) begin
      where = $sformatf("window write %0d cycles after the disable", delay);
      value = 12'(12'h903 + 97 * delay);
      enable_channel(CTRL_LOOP_EN, where);

      // TARGET has bit 1 set, where CTRL keeps ADAPT_EN, and must not turn
      // adaptation on.
      expect_write(TARGET_ADDRESS, 32'd42, OKAY, {where, ", TARGET rewritten while enabled"});
      stream_stop = 1'b0;
      fork
        stream_random_groups(1000);
        begin
          repeat (48) @(negedge clk);
          expect_write(CTRL_ADDRESS, CTRL_LOOP_EN, OKAY, where);
          stream_stop = 1'b1;
          repeat (delay) @(negedge clk);
          axi_write(WIN_DATA_ADDRESS, 32'(value), response);
        end
      join
      if (response != OKAY && response != SLVERR) begin
        fail($sformatf("%s: answered %s", where, response_name(response)));
      end
      if (response == SLVERR) begin
        refused++;
      end
      wait_idle(where);
      read_register(WIN_DATA_ADDRESS, readback);
      if (response == OKAY && readback != sign_extend_weight(value)) begin
        fail($sformatf("%s: OKAY, but the weight reads %08h once idle, expected %08h", where, readback,
                       sign_extend_weight(value)));
      end
      if (response == SLVERR && readback != sign_extend_weight(weight)) begin
        fail($sformatf("%s: refused, but the weight reads %08h once idle, expected %08h", where, readback,
                       sign_extend_weight(weight)));
      end
      weight = 12'(value ^ 12'h5A5);
      expect_write(WIN_DATA_ADDRESS, 32'(weight), OKAY, {where, ", once idle"});
      expect_read(WIN_DATA_ADDRESS, OKAY, sign_extend_weight(weight), '1, {where, ", once idle"});
    end
    $display("window: %0d of 17 writes after the disable were refused", refused);

    // The other weights of the word went through 17 rounds of write-backs
    // with adaptation off
    for (int tap = 1; tap < WORD_WEIGHTS; tap++) begin
      expect_write(WIN_ADDR_ADDRESS, window_address(0, 3, 0, tap), OKAY, "weights after the writes");
      expect_read(WIN_DATA_ADDRESS, OKAY, untouched[tap], '1, $sformatf("tap %0d after 17 rounds without adaptation",
                  tap));
    end
    expect_write(WIN_ADDR_ADDRESS, address, OKAY, "window setup");

    // Window read arriving together with the disable or just after it
    // Adaptation is on, so a read served before the last write-back returns
    // a weight that the write-back then replaces.
    refused = 0;
    expect_write(LMS_SHIFT_ADDRESS, 32'h4, OKAY, "window setup");
    for (int delay = -8; delay <= 16; delay++) begin
      where = $sformatf("window read %0d cycles after the disable write", delay);
      enable_channel(CTRL_ADAPT_EN | CTRL_LOOP_EN, where);
      stream_stop = 1'b0;
      fork
        stream_random_groups(1000);
        begin
          repeat (48) @(negedge clk);
          fork
            begin
              repeat (-delay) @(negedge clk);
              expect_write(CTRL_ADDRESS, CTRL_ADAPT_EN | CTRL_LOOP_EN, OKAY, where);
              stream_stop = 1'b1;
            end
            begin
              repeat (delay) @(negedge clk);
              axi_read(WIN_DATA_ADDRESS, response, readback);
            end
          join
        end
      join
      if (response != OKAY && response != SLVERR) begin
        fail($sformatf("%s: answered %s", where, response_name(response)));
      end
      if (response == SLVERR) begin
        refused++;
      end
      wait_idle(where);
      check_mse((delay + 8) % 16, where);
      if (response == OKAY) begin
        expect_read(WIN_DATA_ADDRESS, OKAY, readback, '1, {where, ", weight once idle"});
      end
    end
    $display("window: %0d of 25 reads near the disable were refused, %0d lane words so far", refused,
             lane_words_total);
    for (int track = 0; track < 16; track++) begin
      check_mse(track, "window, after 43 enables");
    end
    mse_model_on = 1'b0;

    // Read and write of one register in the same cycle
    same_cycle_access(TARGET_ADDRESS, 32'h21, 32'h5E, 32'h7F);
    same_cycle_access(CAL_ADDRESS + 12'h14, 32'h1234, 32'hEDCB, 32'hFFFF);
    same_cycle_access(WIN_ADDR_ADDRESS, window_address(2, 1, 9, 4), window_address(3, 2, 17, 8), 32'h3FFF);
    same_cycle_access(WIN_DATA_ADDRESS, 32'h0A5, 32'h87E, 32'hFFF);
    same_cycle_access(MSE_LIMIT_ADDRESS, 32'h1234, 32'hEDCB, 32'hFFFF);
    expect_write(MSE_LIMIT_ADDRESS, 32'h0, OKAY, "MSE_LIMIT back to 0");

    check_window_addressing();

    // Window taps beyond the word are refused and leave the word alone
    for (int tap = 0; tap < WORD_WEIGHTS; tap++) begin
      expect_write(WIN_ADDR_ADDRESS, window_address(1, 2, 5, tap), OKAY, "tap setup");
      expect_write(WIN_DATA_ADDRESS, 32'(12'h100 + 12'(tap * 211)), OKAY, "tap setup");
    end
    for (int tap = WORD_WEIGHTS; tap < 16; tap++) begin
      where = $sformatf("tap %0d", tap);
      expect_write(WIN_ADDR_ADDRESS, window_address(1, 2, 5, tap), OKAY, where);
      expect_read(WIN_ADDR_ADDRESS, OKAY, window_address(1, 2, 5, tap), 32'h3FFF, where);
      expect_write(WIN_DATA_ADDRESS, 32'h7FF, SLVERR, where);
      expect_read(WIN_DATA_ADDRESS, SLVERR, 32'h0, 32'h0, where);
    end
    for (int tap = 0; tap < WORD_WEIGHTS; tap++) begin
      expect_write(WIN_ADDR_ADDRESS, window_address(1, 2, 5, tap), OKAY, "tap check");
      expect_read(WIN_DATA_ADDRESS, OKAY, sign_extend_weight(12'h100 + 12'(tap * 211)), '1,
                  $sformatf("tap %0d after refused writes beyond the word", tap));
    end

    check_window_bits();
  endtask

  // Window addressing
  // Neighbouring weights differ in one address field each, so a wrong
  // decode shows up as a neighbour's value. Entry i covers partition i[4:3],
  // local track 0 or 3, bin 0 or 63 and tap 0 or 1.
  function automatic logic [31:0] neighbour_address(int i);
    return window_address(i >> 3, 3 * ((i >> 2) & 1), 63 * ((i >> 1) & 1), i & 1);
  endfunction

  function automatic logic [11:0] neighbour_weight(int i);
    return 12'(12'h0A3 + 12'(389 * i));
  endfunction

  task automatic check_window_addressing();
    for (int i = 0; i < 32; i++) begin
      expect_write(WIN_ADDR_ADDRESS, neighbour_address(i), OKAY, "window addressing");
      expect_write(WIN_DATA_ADDRESS, 32'(neighbour_weight(i)), OKAY, "window addressing");
    end
    for (int i = 31; i >= 0; i--) begin
      expect_write(WIN_ADDR_ADDRESS, neighbour_address(i), OKAY, "window addressing");
      expect_read(WIN_DATA_ADDRESS, OKAY, sign_extend_weight(neighbour_weight(i)), '1,
                  $sformatf("weight at window address %04h", neighbour_address(i)));
    end
  endtask

  // Window address bits one at a time
  // Address 0 and the twelve addresses one bit away from it (taps 1, 2, 4
  // and 8, bins 1 to 32, local tracks 1 and 2) hold different weights in
  // every partition, so a weight address bit that is lost or inverted on
  // the way to any macro or back reads another entry's weight.
  localparam int WEIGHT_ADDRESS_BITS = 12;

  function automatic logic [31:0] single_bit_address(int partition, int bit_index);
    logic [11:0] field;

    field = (bit_index < 0) ? 12'd0 : 12'd1 << bit_index;
    return window_address(partition, int'(field[11:10]), int'(field[9:4]), int'(field[3:0]));
  endfunction

  function automatic logic [11:0] single_bit_weight(int partition, int bit_index);
    return 12'(12'h5A1 + 12'(173 * ((WEIGHT_ADDRESS_BITS + 1) * partition + bit_index + 1)));
  endfunction

  task automatic check_window_bits();
    for (int partition = 0; partition < 4; partition++) begin
      for (int bit_index = -1; bit_index < WEIGHT_ADDRESS_BITS; bit_index++) begin
        expect_write(WIN_ADDR_ADDRESS, single_bit_address(partition, bit_index), OKAY, "window address bits");
        expect_write(WIN_DATA_ADDRESS, 32'(single_bit_weight(partition, bit_index)), OKAY, "window address bits");
      end
    end
    for (int partition = 3; partition >= 0; partition--) begin
      for (int bit_index = WEIGHT_ADDRESS_BITS - 1; bit_index >= -1; bit_index--) begin
        expect_write(WIN_ADDR_ADDRESS, single_bit_address(partition, bit_index), OKAY, "window address bits");
        expect_read(WIN_DATA_ADDRESS, OKAY, sign_extend_weight(single_bit_weight(partition, bit_index)), '1,
                    $sformatf("weight at window address %04h", single_bit_address(partition, bit_index)));
      end
    end
  endtask

  // Write and read presented together; the write goes first
  task automatic same_cycle_access(logic [11:0] address, logic [31:0] old_value, logic [31:0] new_value,
                                   logic [31:0] mask);
    int write_response;
    int read_response;
    logic [31:0] data;
    logic [31:0] expected;

    expect_write(address, old_value, OKAY, "same-cycle setup");
    @(negedge clk);
    fork
      axi_write(address, new_value, write_response);
      axi_read(address, read_response, data);
    join
    if (write_response != OKAY || read_response != OKAY) begin
      fail($sformatf("same-cycle access to %03h: write %s, read %s", address, response_name(write_response),
                     response_name(read_response)));
      return;
    end
    expected = (read_accept_cycle >= write_accept_cycle) ? new_value : old_value;
    if (read_accept_cycle != write_accept_cycle) begin
      $display("same-cycle access to %03h: read accepted at aclk %0d, write at %0d", address,
               read_accept_cycle, write_accept_cycle);
    end
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("same-cycle access to %03h: read %08h, expected %08h", address, data & mask,
                     expected & mask));
    end
  endtask

  // Memory BIST
  task automatic wait_mbist_busy(bit busy, int polls, string context_text);
    logic [31:0] status;
    bit seen;

    seen = 1'b0;
    for (int poll = 0; poll < polls; poll++) begin
      read_register(STATUS_ADDRESS, status);
      if (((status & STATUS_MBIST_BUSY) != 0) == busy) begin
        seen = 1'b1;
        break;
      end
      idle_cycles(20);
    end
    if (!seen) begin
      fail($sformatf("%s: STATUS.MBIST_BUSY did not become %0d", context_text, busy));
    end
  endtask

  task automatic wait_mbist_done(string context_text, logic [5:0] fail_map = 6'd0);
    logic [31:0] status;

    for (int poll = 0; poll < 400; poll++) begin
      read_register(MBIST_STATUS_ADDRESS, status);
      if (status[0]) begin
        if (status[1] != (fail_map != 6'd0) || status[13:8] != fail_map) begin
          fail($sformatf("%s: MBIST_STATUS %08h, expected FAIL %0d and fail map %02h", context_text, status,
                         fail_map != 6'd0, fail_map));
        end
        return;
      end
      idle_cycles(40);
    end
    fail($sformatf("%s: MBIST_STATUS.DONE did not rise", context_text));
  endtask

  // Length of a run, from the start's response to the first read that
  // shows DONE, polled back to back
  task automatic measure_mbist_run(longint start_cycle, string context_text);
    logic [31:0] status;

    for (int poll = 0; poll < 2000; poll++) begin
      read_register(MBIST_STATUS_ADDRESS, status);
      if (status[0]) begin
        if (status[1] || status[13:8] != 6'd0) begin
          fail($sformatf("%s: MBIST_STATUS %08h, FAIL or fail map set", context_text, status));
        end
        $display("mbist: DONE read %0d clk cycles after the start response", clk_count - start_cycle);
        $display("FIGURE mbist_cycles %0d", clk_count - start_cycle);
        if (clk_count - start_cycle < MBIST_RUN_CYCLES ||
            clk_count - start_cycle > MBIST_RUN_CYCLES + MBIST_POLL_CYCLES) begin
          fail($sformatf("%s: DONE read %0d cycles after the start, run takes %0d", context_text,
                         clk_count - start_cycle, MBIST_RUN_CYCLES));
        end
        return;
      end
    end
    fail($sformatf("%s: MBIST_STATUS.DONE did not rise", context_text));
  endtask

  // March C- ends with a read of zeros, so every weight reads 0 after a
  // complete run.
  task automatic expect_weights_cleared(string context_text);
    logic [31:0] address;

    for (int partition = 0; partition < 4; partition++) begin
      for (int tap = 0; tap < WORD_WEIGHTS; tap++) begin
        address = window_address(partition, (partition + tap) % 4, (23 * partition + 5 * tap) % 64, tap);
        expect_write(WIN_ADDR_ADDRESS, address, OKAY, context_text);
        expect_read(WIN_DATA_ADDRESS, OKAY, 32'h0, '1, $sformatf("%s, weight at %04h", context_text, address));
      end
    end
  endtask

  // Clocks stop after a falling edge of clk with aclk low, so that no clock
  // multiplexer makes an edge when scan_mode changes.
  task automatic stop_core_clocks();
    do begin
      @(negedge clk);
    end while (aclk);
    core_clocks_on = 1'b0;
  endtask

  task automatic run_scan_clocks(int cycles);
    longint first;

    first = scan_cycles;
    scan_clocks_on = 1'b1;
    wait (scan_cycles >= first + cycles);
    scan_clocks_on = 1'b0;
    #40;
  endtask

  // Capture-mode clocks in the middle of a run
  // Scan mode holds every macro enable low while each engine keeps running
  // on its own group's scan clock, so all six engines lose writes and must
  // report them. The next run must then pass with a clear fail map.
  task automatic mbist_under_scan();
    logic [63:0] captured;

    expect_write(MBIST_CTRL_ADDRESS, 32'h1, OKAY, "MBIST start before scan mode");
    idle_cycles(400);
    stop_core_clocks();
    scan_mode = 1'b1;
    #20;
    run_scan_clocks(64);
    scan_mode = 1'b0;
    #20;
    core_clocks_on = 1'b1;
    wait_mbist_done("MBIST with 64 scan-clock cycles in element 1", 6'h3F);
    tap_instruction(IR_MBIST_STATUS);
    tap_shift_dr(8, 64'h0, captured);
    if (captured[7:0] != 8'hFF) begin
      fail($sformatf("MBIST_STATUS through the port %02h after the failed run, expected FF", captured[7:0]));
    end
    tap_instruction(IR_BYPASS);

    expect_write(MBIST_CTRL_ADDRESS, 32'h1, OKAY, "MBIST start after the failed run");
    wait_mbist_done("MBIST after the failed run");
  endtask

  task automatic tap_wait_mbist_done(string context_text);
    logic [63:0] captured;

    tap_instruction(IR_MBIST_STATUS);
    for (int poll = 0; poll < 100; poll++) begin
      tap_shift_dr(8, 64'h0, captured);
      if (captured[0]) begin
        if (captured[7:1] != 7'd0) begin
          fail($sformatf("%s: MBIST_STATUS through the port %02h, FAIL or fail map set", context_text,
                         captured[7:0]));
        end
        return;
      end
    end
    fail($sformatf("%s: DONE not seen through the test access port", context_text));
  endtask

  task automatic refused_during_mbist(string context_text);
    expect_write(WIN_DATA_ADDRESS, 32'h123, SLVERR, {context_text, ", window write"});
    expect_read(WIN_DATA_ADDRESS, SLVERR, 32'h0, 32'h0, {context_text, ", window read"});
    expect_write(CTRL_ADDRESS, CTRL_ENABLE, SLVERR, {context_text, ", enable"});
    expect_write(DELAY_ADDRESS, 32'h3, SLVERR, {context_text, ", DELAY write"});
    expect_write(CTRL_ADDRESS, CTRL_LEAD_ROW, SLVERR, {context_text, ", LEAD_ROW write"});
    expect_write(MBIST_CTRL_ADDRESS, 32'h1, SLVERR, {context_text, ", second start"});
    expect_write(TARGET_ADDRESS, 32'h33, OKAY, {context_text, ", TARGET write"});
    expect_read(CTRL_ADDRESS, OKAY, 32'h0, 32'h3, {context_text, ", CTRL after refusals"});
    expect_read(DELAY_ADDRESS, OKAY, 32'h2, 32'hFF, {context_text, ", DELAY after refusals"});
  endtask

  task automatic test_mbist();
    logic [31:0] status;
    longint start_cycle;

    expect_write(DELAY_ADDRESS, 32'h2, OKAY, "mbist setup");

    // Start from the register
    expect_write(MBIST_CTRL_ADDRESS, 32'h1, OKAY, "MBIST start from MBIST_CTRL");
    start_cycle = clk_count;
    expect_read(STATUS_ADDRESS, OKAY, STATUS_MBIST_BUSY, STATUS_MBIST_BUSY, "STATUS after the start");
    refused_during_mbist("register-started MBIST");
    measure_mbist_run(start_cycle, "register-started MBIST");
    expect_read(STATUS_ADDRESS, OKAY, 32'h0, STATUS_MBIST_BUSY, "STATUS after the run");

    // Start from the test access port
    tap_instruction(IR_MBIST_START);
    wait_mbist_busy(1'b1, 100, "port-started MBIST");
    expect_read(MBIST_STATUS_ADDRESS, OKAY, 32'h0, 32'h1, "DONE cleared by the port start");
    refused_during_mbist("port-started MBIST");
    tap_wait_mbist_done("port-started MBIST");
    expect_read(MBIST_STATUS_ADDRESS, OKAY, 32'h1, 32'h3F03, "MBIST_STATUS after the port-started run");

    // rst_n in the middle of a port-started run, request held
    tap_instruction(IR_MBIST_START);
    wait_mbist_busy(1'b1, 100, "port-started MBIST before rst_n");
    idle_cycles(300);
    pulse_core_reset(8);
    idle_cycles(8);
    for (int poll = 0; poll < 40; poll++) begin
      read_register(STATUS_ADDRESS, status);
      if ((status & STATUS_MBIST_BUSY) != 0) begin
        fail($sformatf("MBIST restarted after rst_n with the port request held (poll %0d)", poll));
        break;
      end
      idle_cycles(20);
    end

    // A fresh request from the port runs again
    tap_instruction(IR_BYPASS);
    tap_instruction(IR_MBIST_START);
    wait_mbist_busy(1'b1, 100, "port-started MBIST after rst_n");
    tap_wait_mbist_done("port-started MBIST after rst_n");

    // The macros are back in functional mode
    wait_idle("after MBIST");
    expect_weights_cleared("weights after a complete run");
    mbist_under_scan();
    expect_write(WIN_ADDR_ADDRESS, window_address(3, 1, 33, 7), OKAY, "window after MBIST");
    expect_write(WIN_DATA_ADDRESS, 32'h6B9, OKAY, "window after MBIST");
    expect_read(WIN_DATA_ADDRESS, OKAY, sign_extend_weight(12'h6B9), '1, "window after MBIST");
    expect_write(CTRL_ADDRESS, CTRL_ENABLE, OKAY, "enable after MBIST");

    expect_write(CTRL_ADDRESS, 32'h0, OKAY, "disable before the March order check");
    wait_idle("disable before the March order check");
    check_march_order();
  endtask

  // March element order
  // rst_n stops a run and keeps the macros as far as it got. Elements 1 to 4
  // take two operations a word, one a cycle, and follow each other without
  // a gap, so runs cut 512 cycles apart must find each element at the same
  // word, in every partition. Elements 1 and 3 write ones, 2 and 4 zeros,
  // and 3 and 4 run down from word 255.
  localparam int MARCH_FIRST_CUT_CYCLES = 512;
  localparam int MARCH_ELEMENT_CYCLES = 512;

  function automatic logic [31:0] march_written(int element);
    return (element % 2 == 1) ? 32'hFFFF_FFFF : 32'h0;
  endfunction

  // Word at position index in the element's own address order
  task automatic march_word(int partition, int element, int index, int tap, output logic [31:0] data);
    int address;

    address = (element < 3) ? index : 255 - index;
    expect_write(WIN_ADDR_ADDRESS, window_address(partition, address / 64, address % 64, tap), OKAY,
                 "March order check");
    read_register(WIN_DATA_ADDRESS, data);
  endtask

  // Words that the element wrote before the cut, found by bisection and
  // confirmed on both sides of the edge in all three macros
  task automatic march_progress(int partition, int element, output int words);
    logic [31:0] data;
    int low;
    int high;
    int middle;
    int taps [3];

    low = 0;
    high = 256;
    while (low < high) begin
      middle = (low + high) / 2;
      march_word(partition, element, middle, 0, data);
      if (data == march_written(element)) begin
        low = middle + 1;
      end else if (data == ~march_written(element)) begin
        high = middle;
      end else begin
        fail($sformatf("March element %0d cut short: partition %0d word %0d reads %08h", element, partition,
                       middle, data));
        words = -1;
        return;
      end
    end
    words = low;

    taps = '{0, 4, WORD_WEIGHTS - 1};
    foreach (taps[i]) begin
      if (words > 0) begin
        march_word(partition, element, words - 1, taps[i], data);
        if (data != march_written(element)) begin
          fail($sformatf("March element %0d cut short: partition %0d tap %0d word %0d reads %08h, expected %08h",
                         element, partition, taps[i], words - 1, data, march_written(element)));
        end
      end
      if (words < 256) begin
        march_word(partition, element, words, taps[i], data);
        if (data != ~march_written(element)) begin
          fail($sformatf("March element %0d cut short: partition %0d tap %0d word %0d reads %08h, expected %08h",
                         element, partition, taps[i], words, data, ~march_written(element)));
        end
      end
    end
  endtask

  task automatic check_march_order();
    int progress [5][4];
    int cut;

    for (int element = 1; element <= 4; element++) begin
      cut = MARCH_FIRST_CUT_CYCLES + MARCH_ELEMENT_CYCLES * (element - 1);
      expect_write(MBIST_CTRL_ADDRESS, 32'h1, OKAY, "MBIST start before a cut");
      repeat (cut) @(negedge clk);
      pulse_core_reset(8);
      idle_cycles(8);
      for (int partition = 0; partition < 4; partition++) begin
        march_progress(partition, element, progress[element][partition]);
      end
      $display("mbist: rst_n %0d cycles after the start finds element %0d at word %0d %0d %0d %0d", cut, element,
               progress[element][0], progress[element][1], progress[element][2], progress[element][3]);
    end

    for (int partition = 0; partition < 4; partition++) begin
      if (progress[1][partition] <= 0 || progress[1][partition] >= 256) begin
        fail($sformatf("rst_n %0d cycles after the start did not fall inside March element 1 of partition %0d",
                       MARCH_FIRST_CUT_CYCLES, partition));
      end
      if (progress[1][partition] != progress[1][0]) begin
        fail($sformatf("March element 1 at word %0d in partition %0d but %0d in partition 0 after the same cycles",
                       progress[1][partition], partition, progress[1][0]));
      end
      for (int element = 2; element <= 4; element++) begin
        if (progress[element][partition] != progress[1][partition]) begin
          fail($sformatf("partition %0d: March element %0d at word %0d, %0d cycles after element 1 at word %0d",
                         partition, element, progress[element][partition], MARCH_ELEMENT_CYCLES * (element - 1),
                         progress[1][partition]));
        end
      end
    end
  endtask

  // Scan shift
  // Weight i of the word of local track t in partition p, all different, so
  // that a word written back to the wrong track shows.
  function automatic logic [11:0] shift_weight(int partition, int track, int tap);
    return 12'(12'h135 + 293 * (40 * partition + 10 * track + tap));
  endfunction

  task automatic test_shift();
    real shift_start;
    longint words;

    expect_read(ID_ADDRESS, OKAY, ID_VALUE, '1, "before shift");

    // Every track in bin 0, with its own word
    @(negedge clk);
    servo_valid = 1'b1;
    servo_pos = 16'h0;
    @(negedge clk);
    drive_idle_bus();
    for (int partition = 0; partition < 4; partition++) begin
      for (int track = 0; track < 4; track++) begin
        for (int tap = 0; tap < WORD_WEIGHTS; tap++) begin
          expect_write(WIN_ADDR_ADDRESS, window_address(partition, track, 0, tap), OKAY, "shift setup");
          expect_write(WIN_DATA_ADDRESS, 32'(shift_weight(partition, track, tap)), OKAY, "shift setup");
        end
      end
    end

    // Traffic in flight when the clocks stop
    // Adaptation is off, so write-backs return each word unchanged. The last
    // frame is still on its way to the partitions, and its reads and
    // write-backs fall in scan mode, where the macro enables are held low.
    expect_write(CTRL_ADDRESS, CTRL_ENABLE | CTRL_LOOP_EN, OKAY, "shift setup");
    words = lane_words_total;
    for (int group = 0; group < 40; group++) begin
      for (int phase = 0; phase < 4; phase++) begin
        @(negedge clk);
        smp_valid = 1'b1;
        smp_phase = 2'(phase);
        smp_data = {$urandom, $urandom};
      end
    end
    if (lane_words_total == words) begin
      fail("no detector-bus output before the shift");
    end
    @(negedge clk);
    drive_idle_bus();

    // Random fill with all five groups on their staggered edges
    stop_core_clocks();
    scan_mode = 1'b1;
    scan_en = 1'b1;
    #20;
    scan_clocks_on = 1'b1;
    shift_start = $realtime;
    while (scan_cycles < 3000) begin
      @(negedge scan_clock[0]);
      if ($isunknown({det_data, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, tdo})) begin
        fail($sformatf("unknown output in shift after %0d cycles", scan_cycles));
      end
    end
    $display("FIGURE shift_start_ns %0.0f", shift_start);
    $display("FIGURE shift_end_ns %0.0f", $realtime);
    scan_clocks_on = 1'b0;
    #40;

    // Functional again through a reset
    // The resets are asserted while scan_mode still passes the raw pins, so
    // the flops clear before the functional clocks return and no macro sees
    // an access from shift data. The register port and the lanes hold scan
    // data until then, so their checks pause.
    outputs_checked = 1'b0;
    rst_n = 1'b0;
    aresetn = 1'b0;
    #20;
    scan_en = 1'b0;
    #20;
    scan_mode = 1'b0;
    core_clocks_on = 1'b1;
    $display("shift: %0d scan cycles", scan_cycles);
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (8) @(negedge clk);
    outputs_checked = 1'b1;
    expect_read(ID_ADDRESS, OKAY, ID_VALUE, '1, "after shift and reset");
    expect_read(STATUS_ADDRESS, OKAY, STATUS_IDLE, STATUS_IDLE | STATUS_MBIST_BUSY, "after shift and reset");
    repeat (16) begin
      @(negedge clk);
      if (det_data != '0) begin
        fail($sformatf("det_data %012h while the channel is off after shift", det_data));
      end
    end

    // The coefficient tables survive shift and the reset
    for (int partition = 0; partition < 4; partition++) begin
      for (int track = 0; track < 4; track++) begin
        for (int tap = 0; tap < WORD_WEIGHTS; tap++) begin
          expect_write(WIN_ADDR_ADDRESS, window_address(partition, track, 0, tap), OKAY, "after shift");
          expect_read(WIN_DATA_ADDRESS, OKAY, sign_extend_weight(shift_weight(partition, track, tap)), '1,
                      $sformatf("after shift, partition %0d track %0d tap %0d", partition, track, tap));
        end
      end
    end
  endtask

  // Test access port
  task automatic test_tap();
    logic [3:0] captured_ir;
    logic [63:0] captured;
    logic [63:0] pattern;

    // IDCODE after trst_n, and then with tdi shifted through
    tap_test_reset();
    tap_expect_idcode("IDCODE after trst_n");
    pattern = 64'hC3A5_0F96_1E2D_7B48;
    tap_shift_dr(64, pattern, captured);
    if (captured[31:0] != IDCODE_VALUE || captured[63:32] != pattern[31:0]) begin
      fail($sformatf("64-bit IDCODE shift returned %016h", captured));
    end

    // Instruction capture
    tap_shift_ir(IR_BYPASS, captured_ir);
    if (captured_ir != 4'b0001) begin
      fail($sformatf("instruction capture %04b, expected 0001", captured_ir));
    end

    // Instruction shift interrupted in Pause-IR
    tap_shift_ir(IR_BYPASS, captured_ir, 2);
    if (captured_ir != 4'b0001) begin
      fail($sformatf("instruction capture with a pause %04b, expected 0001", captured_ir));
    end

    // BYPASS is one flop, captured as 0
    pattern = 64'h0000_0000_0000_B5E3;
    tap_shift_dr(17, pattern, captured);
    if (captured[16:0] != {pattern[15:0], 1'b0}) begin
      fail($sformatf("BYPASS returned %05h for %04h", captured[16:0], pattern[15:0]));
    end
    tap_shift_ir(IR_BYPASS, captured_ir);
    if (captured_ir != 4'b0001) begin
      fail($sformatf("second instruction capture %04b", captured_ir));
    end

    // IDCODE as an instruction
    tap_instruction(IR_IDCODE);
    tap_expect_idcode("IDCODE loaded through the instruction register");

    // Shift interrupted in Pause-DR
    pattern = 64'h0000_0000_9E37_79B9;
    tap_shift_dr_paused(64, 13, {pattern[31:0], 32'h0}, captured);
    if (captured[31:0] != IDCODE_VALUE || captured[63:32] != 32'h0) begin
      fail($sformatf("IDCODE shift with a pause after 13 bits returned %016h", captured));
    end
    tap_shift_dr_paused(64, 40, {32'h0, pattern[31:0]}, captured);
    if (captured[31:0] != IDCODE_VALUE || captured[63:32] != pattern[31:0]) begin
      fail($sformatf("IDCODE shift with a pause after 40 bits returned %016h", captured));
    end

    // Test-Logic-Reset through tms selects IDCODE
    tap_move(1'b1, 5);
    tap_expect_idcode("IDCODE after five tms high");

    // trst_n in the middle of an instruction shift
    tap_move(1'b1, 2);
    tap_move(1'b0, 3);
    tap_test_reset();
    tap_expect_idcode("IDCODE after trst_n in Shift-IR");

    // MBIST_STATUS is eight bits
    tap_instruction(IR_MBIST_STATUS);
    tap_shift_dr(16, 64'h0000_0000_0000_00A5, captured);
    if (captured[15:8] != 8'hA5) begin
      fail($sformatf("MBIST_STATUS register passed %02h instead of tdi A5", captured[15:8]));
    end

    // The channel does not see the port
    expect_read(ID_ADDRESS, OKAY, ID_VALUE, '1, "after the test access port checks");
    expect_read(STATUS_ADDRESS, OKAY, STATUS_IDLE, STATUS_IDLE | STATUS_MBIST_BUSY,
                "after the test access port checks");
    tap_move(1'b1, 5);
  endtask

  // Port MBIST start against register traffic
  task automatic test_arbitration();
    logic [31:0] status;
    logic [31:0] control;
    logic [31:0] data;
    logic [11:0] weight;
    int response;
    int enable_wins;
    int mbist_wins;
    int read_first;
    string where;

    // Enable write against the port start
    enable_wins = 0;
    mbist_wins = 0;
    for (int offset = 0; offset < 24; offset++) begin
      where = $sformatf("enable write %0d clk cycles after Update-IR", offset);
      fork
        tap_instruction(IR_MBIST_START);
        begin
          @(tap_update_entered);
          repeat (offset) @(negedge clk);
          @(negedge clk);
          axi_write(CTRL_ADDRESS, CTRL_ENABLE, response);
        end
      join
      idle_cycles(40);
      read_register(STATUS_ADDRESS, status);
      read_register(CTRL_ADDRESS, control);
      if (response == OKAY) begin
        enable_wins++;
        if (control[0] != 1'b1) begin
          fail($sformatf("%s: OKAY but CTRL reads %08h", where, control));
        end
        if ((status & STATUS_MBIST_BUSY) != 0) begin
          fail($sformatf("%s: channel enabled and MBIST busy together", where));
        end
        idle_cycles(200);
        expect_read(STATUS_ADDRESS, OKAY, 32'h0, STATUS_MBIST_BUSY, {where, ", port start while enabled"});
      end else if (response == SLVERR) begin
        mbist_wins++;
        if (control[0] != 1'b0) begin
          fail($sformatf("%s: refused but CTRL reads %08h", where, control));
        end
        if ((status & STATUS_MBIST_BUSY) == 0) begin
          fail($sformatf("%s: enable refused with MBIST idle", where));
        end
      end else begin
        fail($sformatf("%s: answered %s", where, response_name(response)));
      end
      tap_instruction(IR_BYPASS);
      pulse_core_reset(8);
      idle_cycles(8);
    end
    $display("arbitration: enable won %0d times, the port start %0d times", enable_wins, mbist_wins);
    if (enable_wins == 0 || mbist_wins == 0) begin
      fail("the enable sweep did not reach both orders");
    end

    // Window read in flight when the port start arrives
    read_first = 0;
    for (int offset = 0; offset < 24; offset++) begin
      where = $sformatf("window read %0d clk cycles after Update-IR", offset);
      weight = 12'(12'h4D1 + 29 * offset);
      expect_write(WIN_ADDR_ADDRESS, window_address(offset % 4, 2, 11, 9), OKAY, where);
      expect_write(WIN_DATA_ADDRESS, 32'(weight), OKAY, where);
      fork
        tap_instruction(IR_MBIST_START);
        begin
          @(tap_update_entered);
          repeat (offset) @(negedge clk);
          @(negedge clk);
          axi_read(WIN_DATA_ADDRESS, response, data);
        end
      join
      if (response == OKAY) begin
        read_first++;
        if (data != sign_extend_weight(weight)) begin
          fail($sformatf("%s: returned %08h, expected %08h", where, data, sign_extend_weight(weight)));
        end
      end else if (response != SLVERR) begin
        fail($sformatf("%s: answered %s", where, response_name(response)));
      end

      // The held request is taken once the register port is quiet
      wait_mbist_busy(1'b1, 20, where);
      tap_instruction(IR_BYPASS);
      pulse_core_reset(8);
      idle_cycles(8);
    end
    $display("arbitration: window read served first %0d of 24 times", read_first);
    if (read_first == 0 || read_first == 24) begin
      fail("the window read sweep did not reach both orders");
    end
  endtask

  // MSE alarm
  // The alarm cases make the channel transparent: every track in bin 0, row
  // 0 tap 0 at 1.0 and every other weight 0, TARGET 0 and both loops off.
  // p then stays at 0, where the interpolator passes x[n-3], so each
  // detector-bus sample is its track's row-0 sample from three groups
  // earlier, and its error is the sample itself. The first three samples
  // after an enable come from the cleared history and are 0.
  localparam int ALARM_HISTORY = 3;
  localparam int ALARM_FULL_MAGNITUDE = 128;
  localparam int ALARM_FULL_SQUARE = 16384;
  localparam int ALARM_TAIL_WORDS = 16;

  string       alarm_phase = "";
  logic [15:0] alarm_expected = '0;
  bit          alarm_stream_stop = 1'b0;

  // Sample magnitudes of each track by group after the enable: alarm_full
  // groups at 128, then the tail, then alarm_level. Samples are sent
  // negative, so that 128 fits.
  int     alarm_full [16];
  int     alarm_tail [16][ALARM_TAIL_WORDS];
  int     alarm_tail_length [16];
  int     alarm_level [16];
  longint alarm_designed [16];

  function automatic int alarm_magnitude(int track, int group);
    int index;

    index = group - alarm_full[track];
    if (index < 0) begin
      return ALARM_FULL_MAGNITUDE;
    end
    if (index < alarm_tail_length[track]) begin
      return alarm_tail[track][index];
    end
    return alarm_level[track];
  endfunction

  function automatic longint alarm_threshold(int limit, int window);
    return (longint'(limit) + 1) * (longint'(1) << window) - 1;
  endfunction

  function automatic bit alarm_sets(longint sum, int limit, int window);
    return limit != 0 && sum > alarm_threshold(limit, window);
  endfunction

  function automatic int floor_root(longint value);
    int root;

    root = 0;
    while (longint'(root + 1) * longint'(root + 1) <= value) begin
      root++;
    end
    return root;
  endfunction

  // Every sample of a track at one level; at W = 0 each is a window
  function automatic void alarm_levels(logic [15:0] above, int at_level, int above_level);
    for (int track = 0; track < 16; track++) begin
      alarm_full[track] = 0;
      alarm_tail_length[track] = 0;
      alarm_level[track] = above[track] ? above_level : at_level;
      alarm_designed[track] = longint'(alarm_level[track]) * longint'(alarm_level[track]);
    end
  endfunction

  // One window sum a track, spread over the samples after the history:
  // samples of 128 first, then the rest as a greedy sum of squares
  function automatic void alarm_sums(logic [15:0] above, longint at_sum, longint above_sum, int window);
    longint rest;
    int root;
    int free;

    free = (1 << window) - ALARM_HISTORY;
    for (int track = 0; track < 16; track++) begin
      alarm_designed[track] = above[track] ? above_sum : at_sum;
      alarm_full[track] = int'(alarm_designed[track] / ALARM_FULL_SQUARE);
      rest = alarm_designed[track] - longint'(alarm_full[track]) * ALARM_FULL_SQUARE;
      alarm_tail_length[track] = 0;
      alarm_level[track] = 0;
      while (rest > 0 && alarm_tail_length[track] < ALARM_TAIL_WORDS) begin
        root = floor_root(rest);
        alarm_tail[track][alarm_tail_length[track]] = root;
        alarm_tail_length[track]++;
        rest -= longint'(root) * longint'(root);
      end
      if (rest != 0 || alarm_full[track] + alarm_tail_length[track] > free) begin
        fail($sformatf("alarm case: a sum of %0d does not fit %0d samples", alarm_designed[track], free));
      end
    end
  endfunction

  // Groups from the patterns, until the count or alarm_stream_stop
  task automatic alarm_stream(int groups);
    for (int group = 0; group < groups && !alarm_stream_stop; group++) begin
      for (int phase = 0; phase < 4; phase++) begin
        @(negedge clk);
        smp_valid = 1'b1;
        smp_phase = 2'(phase);
        servo_valid = 1'b0;
        smp_data = '0;
        for (int lane = 0; lane < 4; lane++) begin
          smp_data[16*lane +: 8] = 8'(-alarm_magnitude(4 * phase + lane, group));
        end
      end
    end
    @(negedge clk);
    drive_idle_bus();
  endtask

  task automatic expect_alarm(string context_text);
    expect_read(MSE_ALARM_ADDRESS, OKAY, 32'(alarm_expected), '1, {context_text, ", MSE_ALARM"});
    expect_read(STATUS_ADDRESS, OKAY, (alarm_expected != '0) ? STATUS_ALARM : 32'h0, STATUS_ALARM,
                {context_text, ", STATUS.ALARM"});
  endtask

  // Bits 31..16 of the write are not read
  task automatic alarm_clear(logic [15:0] bits, string context_text);
    expect_write(MSE_ALARM_ADDRESS, {16'hA5C3, bits}, OKAY, context_text);
    alarm_expected &= ~bits;
    expect_alarm($sformatf("%s, %04h cleared", context_text, bits));
  endtask

  task automatic alarm_limit(logic [31:0] value, string context_text);
    expect_write(MSE_LIMIT_ADDRESS, value, OKAY, context_text);
    expect_read(MSE_LIMIT_ADDRESS, OKAY, {16'h0, value[15:0]}, '1, $sformatf("%s, MSE_LIMIT written %08h", context_text,
                value));
  endtask

  // Core reset, then every track transparent in bin 0
  task automatic alarm_setup();
    pulse_core_reset(8);
    idle_cycles(8);
    alarm_expected = '0;
    expect_read(MSE_LIMIT_ADDRESS, OKAY, 32'h0, '1, "MSE_LIMIT after rst_n");
    expect_alarm("after rst_n");
    wait_idle("alarm setup");
    @(negedge clk);
    servo_valid = 1'b1;
    servo_pos = 16'h0;
    @(negedge clk);
    drive_idle_bus();
    for (int partition = 0; partition < 4; partition++) begin
      for (int track = 0; track < 4; track++) begin
        for (int tap = 0; tap < WORD_WEIGHTS; tap++) begin
          expect_write(WIN_ADDR_ADDRESS, window_address(partition, track, 0, tap), OKAY, "alarm setup");
          expect_write(WIN_DATA_ADDRESS, (tap == 0) ? 32'h400 : 32'h0, OKAY, "alarm setup");
        end
      end
    end
    mse_target = 0;
  endtask

  // The patterns from an enable, checked against the monitor model and the
  // rule: bit t sets when L is not 0 and S > L x 2^W + 2^W - 1. The enable
  // clears the monitors and the disable ends the session, and neither may
  // touch MSE_ALARM or MSE_LIMIT.
  task automatic alarm_session(int window, int limit, int groups, logic [15:0] intended, string where);
    logic [15:0] sets;

    expect_write(MSE_WINDOW_ADDRESS, 32'(window), OKAY, where);
    mse_window = window;
    mse_model_on = 1'b1;
    for (int track = 0; track < 16; track++) begin
      mse_seen[track] = 1'b0;
    end
    enable_channel(32'h0, where);
    expect_alarm({where, ", after the enable"});
    alarm_stream_stop = 1'b0;
    alarm_stream(groups);
    idle_cycles(64);

    sets = '0;
    for (int track = 0; track < 16; track++) begin
      if (!mse_seen[track]) begin
        fail($sformatf("%s: no window of track %0d completed", where, track));
      end else if (mse_published[track] != alarm_designed[track]) begin
        fail($sformatf("%s: track %0d sums %0d on the detector bus, the case was built for %0d", where, track,
                       mse_published[track], alarm_designed[track]));
      end
      sets[track] = alarm_sets(mse_published[track], limit, window);
      expect_read(MSE_ADDRESS + 12'(4 * track), OKAY, 32'(mse_published[track]), '1,
                  $sformatf("%s, MSE[%0d]", where, track));
    end
    if (sets != intended) begin
      fail($sformatf("%s: the rule sets %04h, the case was built for %04h", where, sets, intended));
    end
    alarm_expected |= sets;
    expect_alarm(where);

    expect_write(CTRL_ADDRESS, 32'h0, OKAY, where);
    wait_idle(where);
    mse_model_on = 1'b0;
    expect_alarm({where, ", after the disable"});
    expect_read(MSE_LIMIT_ADDRESS, OKAY, 32'(limit), '1, {where, ", MSE_LIMIT after the disable"});
    $display("alarm: %s: MSE_ALARM %04h", where, alarm_expected);
  endtask

  // Half the tracks just above the threshold and half at it, then swapped,
  // each session cleared in two steps. At W = 0 a sum is one square.
  task automatic alarm_pair(int window, int limit, longint at_sum, longint above_sum, int halves);
    logic [15:0] above;
    logic [15:0] intended;
    string where;

    for (int half = 0; half < halves; half++) begin
      above = (half == 0) ? 16'h5555 : 16'hAAAA;
      where = $sformatf("W = %0d, L = %0d, sums %0d and %0d, %04h above", window, limit, at_sum, above_sum, above);
      if (window == 0) begin
        alarm_levels(above, floor_root(at_sum), floor_root(above_sum));
      end else begin
        alarm_sums(above, at_sum, above_sum, window);
      end
      intended = (above & {16{alarm_sets(above_sum, limit, window)}})
                 | (~above & {16{alarm_sets(at_sum, limit, window)}});
      alarm_session(window, limit, (window == 0) ? 8 : (1 << window), intended, where);
      alarm_clear(16'h0F0F, where);
      alarm_clear(16'hFFFF, where);
    end
  endtask

  // Thresholds at W = 0 and 10, after the reference model's own case
  // A squared error is at most 128^2, so a sum is at most 128^2 x 2^W and
  // no L from 16,384 up can set a bit. L = 65,535 is run with the largest
  // sums that a session can send, which must leave every bit clear. At
  // W = 0 a sum is one square, so the sums at and just above a threshold
  // that is no square are the nearest squares: 1 and 4 at L = 1, 81 and 100
  // at L = 96. L = 16,383 sets only with e = -128, and 127^2 is the nearest
  // below.
  task automatic test_alarm_thresholds();
    longint largest;

    alarm_setup();
    run_case("alarm");
    alarm_setup();

    alarm_limit(32'h1, "W = 0");
    alarm_pair(0, 1, 1, 4, 2);
    alarm_limit(32'h60, "W = 0");
    alarm_pair(0, 96, 81, 100, 2);
    alarm_limit(32'h3FFF, "W = 0");
    alarm_pair(0, 16383, 127 * 127, 16384, 1);
    alarm_limit(32'hFFFF, "W = 0");
    alarm_pair(0, 65535, 16384, 16384, 1);
    alarm_limit(32'h0, "W = 0");
    alarm_pair(0, 0, 1, 16384, 1);

    largest = longint'(ALARM_FULL_SQUARE) * ((1 << 10) - ALARM_HISTORY);
    alarm_limit(32'h1, "W = 10");
    alarm_pair(10, 1, 2047, 2048, 2);
    alarm_limit(32'hFFFF_0060, "W = 10");
    alarm_pair(10, 96, 99327, 99328, 2);
    alarm_limit(32'hFFFF, "W = 10");
    alarm_pair(10, 65535, largest, largest, 1);
    alarm_limit(32'h0001_0000, "W = 10");
    alarm_pair(10, 0, 2048, largest, 1);
  endtask

  // One window at W = 15, with +limit=1, 96 or 65535 (the largest sums,
  // which never set a bit)
  task automatic test_alarm_wide();
    int limit;
    longint largest;

    limit = 96;
    void'($value$plusargs("limit=%d", limit));
    largest = longint'(ALARM_FULL_SQUARE) * ((1 << 15) - ALARM_HISTORY);
    alarm_setup();
    alarm_limit(32'(limit), "W = 15");
    case (limit)
      1: alarm_pair(15, 1, 65535, 65536, 1);
      96: begin
        alarm_sums(16'hAAAA, 3178495, 3178496, 15);
        alarm_session(15, 96, 1 << 15, 16'hAAAA, "W = 15, L = 96, sums 3178495 and 3178496, aaaa above");
        alarm_clear(16'hFFFF, "W = 15");
      end
      default: alarm_pair(15, limit, largest, largest, 1);
    endcase
  endtask

  // Writes swept across one alarming comparison
  // At W = 0 EDGE_TRACK publishes one sum over the limit (100 > 50), and
  // EARLY_TRACK and KEPT_TRACK one each near the start of the stream. Each
  // step issues the write one clk cycle later against the stream. Neither
  // the write's cycle nor the publish's is fixed at the ports, so the steps
  // are compared with each other. Writes of L (to 65,535) and of W (to 1)
  // stop the set up to one step and no further, and from that step on they
  // land on the comparison's edge or later. A clear that lands on that same
  // edge must leave the bit set. We take every register-file write to act
  // the same number of cycles after it is issued.
  localparam int EDGE_TRACK = 6;
  localparam int EARLY_TRACK = 9;
  localparam int KEPT_TRACK = 12;
  localparam int EDGE_GROUP = 12;
  localparam int EDGE_LEVEL = 10;
  localparam int EDGE_LIMIT = 50;
  localparam int EDGE_GROUPS = 24;
  localparam int EDGE_STEPS = 40;
  localparam int EDGE_LEAD = 30;

  localparam int EDGE_NONE = 0;
  localparam int EDGE_LIMIT_WRITE = 1;
  localparam int EDGE_WINDOW_WRITE = 2;
  localparam int EDGE_CLEAR = 3;
  localparam int EDGE_CLEAR_READ = 4;

  function automatic string edge_name(int kind);
    case (kind)
      EDGE_LIMIT_WRITE: return "MSE_LIMIT write";
      EDGE_WINDOW_WRITE: return "MSE_WINDOW write";
      EDGE_CLEAR: return "MSE_ALARM clear";
      EDGE_CLEAR_READ: return "MSE_ALARM clear and read";
      default: return "no write";
    endcase
  endfunction

  function automatic void edge_patterns();
    for (int track = 0; track < 16; track++) begin
      alarm_full[track] = 0;
      alarm_tail_length[track] = 0;
      alarm_level[track] = 0;
    end
    alarm_tail_length[EARLY_TRACK] = 1;
    alarm_tail[EARLY_TRACK][0] = EDGE_LEVEL;
    alarm_tail_length[KEPT_TRACK] = 1;
    alarm_tail[KEPT_TRACK][0] = EDGE_LEVEL;
    alarm_tail_length[EDGE_TRACK] = EDGE_GROUP + 1;
    for (int group = 0; group < EDGE_GROUP; group++) begin
      alarm_tail[EDGE_TRACK][group] = 0;
    end
    alarm_tail[EDGE_TRACK][EDGE_GROUP] = EDGE_LEVEL;
  endfunction

  // The stream starts on either phase of aclk, so that consecutive steps
  // move the write by one clk cycle against the stream.
  task automatic edge_step(int kind, int step, output logic [15:0] final_bits, output logic [15:0] read_bits,
                           output longint probe);
    longint start;
    int write_response;
    int read_response;
    logic [31:0] data;
    string where;

    where = $sformatf("%s at step %0d", edge_name(kind), step);
    expect_write(CTRL_ADDRESS, 32'h0, OKAY, where);
    wait_idle(where);
    expect_write(MSE_LIMIT_ADDRESS, 32'(EDGE_LIMIT), OKAY, where);
    expect_write(MSE_WINDOW_ADDRESS, 32'h0, OKAY, where);
    expect_write(MSE_ALARM_ADDRESS, 32'hFFFF, OKAY, where);
    expect_write(CTRL_ADDRESS, CTRL_ENABLE, OKAY, where);
    idle_cycles(8);
    probe_track = EDGE_TRACK;
    probe_level = 1;
    probe_cycle = 0;
    alarm_stream_stop = 1'b0;
    write_response = OKAY;
    read_response = OKAY;
    data = '0;
    start = 0;
    aclk_step();
    fork
      begin
        repeat (1 - step % 2) @(negedge clk);
        start = clk_count;
        alarm_stream(EDGE_GROUPS);
      end
      begin
        repeat (1 - step % 2 + step - step % 2) @(negedge clk);
        case (kind)
          EDGE_LIMIT_WRITE: axi_write(MSE_LIMIT_ADDRESS, 32'hFFFF, write_response);
          EDGE_WINDOW_WRITE: axi_write(MSE_WINDOW_ADDRESS, 32'h1, write_response);
          EDGE_CLEAR: axi_write(MSE_ALARM_ADDRESS, 32'(1 << EDGE_TRACK), write_response);
          EDGE_CLEAR_READ: begin
            fork
              axi_write(MSE_ALARM_ADDRESS, 32'((1 << EDGE_TRACK) | (1 << EARLY_TRACK)), write_response);
              axi_read(MSE_ALARM_ADDRESS, read_response, data);
            join
            if (read_accept_cycle < write_accept_cycle) begin
              fail($sformatf("%s: read accepted at aclk %0d, before the write at %0d", where, read_accept_cycle,
                             write_accept_cycle));
            end
          end
          default: ;
        endcase
      end
    join
    if (write_response != OKAY || read_response != OKAY) begin
      fail($sformatf("%s: write %s, read %s", where, response_name(write_response), response_name(read_response)));
    end
    if (data[31:16] != 16'h0) begin
      fail($sformatf("%s: MSE_ALARM read %08h", where, data));
    end
    read_bits = data[15:0];
    idle_cycles(48);
    read_register(MSE_ALARM_ADDRESS, data);
    final_bits = data[15:0];
    probe = probe_cycle - start;
    probe_track = -1;
  endtask

  // Index of the single change in a sweep from its first value, or -1
  function automatic int edge_turn(logic [EDGE_STEPS-1:0] outcome);
    int turn;

    turn = -1;
    for (int step = 1; step < EDGE_STEPS; step++) begin
      if (outcome[step] != outcome[step - 1]) begin
        if (turn >= 0) begin
          return -1;
        end
        turn = step;
      end
    end
    return turn;
  endfunction

  task automatic test_alarm_edges();
    logic [15:0] final_bits;
    logic [15:0] read_bits;
    logic [EDGE_STEPS-1:0] outcome [5];
    logic [EDGE_STEPS-1:0] read_outcome;
    longint probe;
    longint reference;
    int first;
    int turn [5];
    string pattern;
    string where;

    alarm_setup();
    edge_patterns();
    mse_model_on = 1'b0;

    // Where the alarming sample falls, from a stream with no write
    edge_step(EDGE_NONE, 0, final_bits, read_bits, reference);
    if (final_bits != 16'((1 << EDGE_TRACK) | (1 << EARLY_TRACK) | (1 << KEPT_TRACK))) begin
      fail($sformatf("edge stream alone sets MSE_ALARM %04h", final_bits));
    end
    first = (reference > EDGE_LEAD) ? int'(reference) - EDGE_LEAD : 0;
    $display("alarm: edge sample on the detector bus %0d clk cycles into the stream, steps %0d to %0d", reference,
             first, first + EDGE_STEPS - 1);

    for (int kind = EDGE_LIMIT_WRITE; kind <= EDGE_CLEAR_READ; kind++) begin
      pattern = "";
      for (int step = 0; step < EDGE_STEPS; step++) begin
        where = $sformatf("%s at step %0d", edge_name(kind), first + step);
        edge_step(kind, first + step, final_bits, read_bits, probe);
        if (probe != reference) begin
          fail($sformatf("%s: edge sample %0d cycles into the stream, %0d before", where, probe, reference));
        end
        if (!final_bits[KEPT_TRACK]) begin
          fail($sformatf("%s: a bit set before the write and not written is cleared (%04h)", where, final_bits));
        end
        if (final_bits[EARLY_TRACK] != (kind != EDGE_CLEAR_READ)) begin
          fail($sformatf("%s: bit %0d, set long before the write, ends %0d (%04h)", where, EARLY_TRACK,
                         final_bits[EARLY_TRACK], final_bits));
        end
        outcome[kind][step] = final_bits[EDGE_TRACK];
        if (kind == EDGE_CLEAR_READ) begin
          read_outcome[step] = read_bits[EDGE_TRACK];
          if (read_bits[EARLY_TRACK] || !read_bits[KEPT_TRACK]) begin
            fail($sformatf("%s: read returned %04h, the write cleared bit %0d and left bit %0d", where, read_bits,
                           EARLY_TRACK, KEPT_TRACK));
          end
          if (read_bits[EDGE_TRACK] && !final_bits[EDGE_TRACK]) begin
            fail($sformatf("%s: read bit %0d as set, but the clear took it (%04h then %04h)", where, EDGE_TRACK,
                           read_bits, final_bits));
          end
        end
        pattern = {pattern, final_bits[EDGE_TRACK] ? "S" : "."};
      end
      turn[kind] = edge_turn(outcome[kind]);
      $display("alarm: %s, steps %0d to %0d (S for bit %0d set): %s", edge_name(kind), first, first + EDGE_STEPS - 1,
               EDGE_TRACK, pattern);
      if (turn[kind] < 0 || outcome[kind][0] != (kind >= EDGE_CLEAR)) begin
        fail($sformatf("%s: no single change from %0d across the steps", edge_name(kind), kind >= EDGE_CLEAR));
      end
    end

    // Same-edge rules
    if (turn[EDGE_WINDOW_WRITE] != turn[EDGE_LIMIT_WRITE]) begin
      fail($sformatf("L stops applying to the comparison at step %0d and W at step %0d", first + turn[EDGE_LIMIT_WRITE],
                     first + turn[EDGE_WINDOW_WRITE]));
    end
    if (turn[EDGE_CLEAR] != turn[EDGE_LIMIT_WRITE] + 1) begin
      fail($sformatf("a clear on the comparison's edge (step %0d) leaves bit %0d %s; the clear first fails at step %0d",
                     first + turn[EDGE_LIMIT_WRITE], EDGE_TRACK,
                     outcome[EDGE_CLEAR][turn[EDGE_LIMIT_WRITE]] ? "set" : "clear", first + turn[EDGE_CLEAR]));
    end
    if (outcome[EDGE_CLEAR_READ] != outcome[EDGE_CLEAR]) begin
      fail("a clear with a read in the same cycle ends differently from a clear alone");
    end
    pattern = "";
    for (int step = 0; step < EDGE_STEPS; step++) begin
      pattern = {pattern, read_outcome[step] ? "S" : "."};
    end
    $display("alarm: MSE_ALARM read with the clear, steps %0d to %0d (S for bit %0d read set): %s", first,
             first + EDGE_STEPS - 1, EDGE_TRACK, pattern);
    if (turn[EDGE_LIMIT_WRITE] >= 0 && !read_outcome[turn[EDGE_LIMIT_WRITE]]) begin
      fail($sformatf("a read with a clear on the publish's comparison edge (step %0d) returned bit %0d clear",
                     first + turn[EDGE_LIMIT_WRITE], EDGE_TRACK));
    end

    alarm_window_change();
  endtask

  // MSE_WINDOW written in mid-window
  // Every track at e^2 = 16 and L = 16. A full window sums 16 x 2^W, under
  // the threshold 17 x 2^W - 1 at every W, so only a window that the write
  // cuts can set a bit. The write lands about half-way through every
  // track's window at W = 10, so each track's next sample publishes the sum
  // of all its samples since the window began, some 500 of them, and that
  // sum must set the track's bit against the threshold of W = 4 (271).
  // MSE[0] and MSE[15] are polled often enough to see every value that they
  // publish.
  localparam int CHANGE_LEVEL = 4;
  localparam int CHANGE_SQUARE = CHANGE_LEVEL * CHANGE_LEVEL;
  localparam int CHANGE_LIMIT = 16;
  localparam int CHANGE_POLLS = 120;
  localparam int CHANGE_REACH = 64;
  localparam longint CHANGE_FULL = 16 * CHANGE_SQUARE;

  task automatic alarm_window_change();
    longint values [2][$];
    int issued [2];
    int samples;
    logic [31:0] data;
    longint previous;
    string text;
    string where;

    where = "MSE_WINDOW from 10 to 4 in mid-window";
    alarm_levels(16'h0, CHANGE_LEVEL, CHANGE_LEVEL);
    expect_write(CTRL_ADDRESS, 32'h0, OKAY, where);
    wait_idle(where);
    alarm_limit(32'(CHANGE_LIMIT), where);
    alarm_expected = 16'hFFFF;
    alarm_clear(16'hFFFF, where);
    expect_write(MSE_WINDOW_ADDRESS, 32'd10, OKAY, where);
    mse_window = 10;
    mse_model_on = 1'b1;
    for (int track = 0; track < 16; track++) begin
      mse_seen[track] = 1'b0;
    end
    enable_channel(32'h0, where);
    alarm_stream_stop = 1'b0;
    fork
      alarm_stream(1 << 20);
      begin
        // One full window at W = 10, then half of the next
        repeat (4 * (1024 + 512)) @(negedge clk);
        check_mse(0, {where, ", first window"});
        check_mse(15, {where, ", first window"});
        previous = mse_published[0];
        expect_alarm({where, ", before the write"});
        issued = '{mse_count[0], mse_count[15]};
        expect_write(MSE_WINDOW_ADDRESS, 32'd4, OKAY, where);
        mse_model_on = 1'b0;

        // Every value published after the write, until both show a full window at W = 4
        for (int poll = 0; poll < CHANGE_POLLS; poll++) begin
          for (int index = 0; index < 2; index++) begin
            read_register(MSE_ADDRESS + 12'(60 * index), data);
            if (values[index].size() == 0 || values[index][values[index].size() - 1] != longint'(data)) begin
              values[index].push_back(longint'(data));
            end
          end
          if (values[0][values[0].size() - 1] == CHANGE_FULL && values[1][values[1].size() - 1] == CHANGE_FULL) begin
            break;
          end
        end

        // The cut window holds every sample since it began
        for (int index = 0; index < 2; index++) begin
          text = "";
          for (int i = 0; i < values[index].size(); i++) begin
            text = {text, $sformatf(" %0d", values[index][i])};
          end
          $display("alarm: %s, MSE[%0d] after the write (%0d samples into the window when issued):%s", where,
                   15 * index, issued[index], text);
          if (values[index].size() > 0 && values[index][0] == previous) begin
            values[index].pop_front();
          end
          if (values[index].size() != 2 || values[index][1] != CHANGE_FULL) begin
            fail($sformatf("%s: MSE[%0d] shows%s, not one cut window and then full windows of 16 samples (%0d)",
                           where, 15 * index, text, CHANGE_FULL));
          end else begin
            samples = int'(values[index][0] / CHANGE_SQUARE);
            if (values[index][0] % CHANGE_SQUARE != 0 || samples <= issued[index]
                || samples > issued[index] + CHANGE_REACH) begin
              fail($sformatf("%s: MSE[%0d] cut window sums %0d, not %0d times %0d samples from %0d to %0d", where,
                             15 * index, values[index][0], CHANGE_SQUARE, CHANGE_SQUARE, issued[index] + 1,
                             issued[index] + CHANGE_REACH));
            end
          end
        end
        alarm_expected = 16'hFFFF;
        expect_alarm({where, ", after the cut window"});

        // Cleared after a full window at the new W, and full windows leave it clear
        repeat (4 * 16) @(negedge clk);
        alarm_clear(16'hFFFF, where);
        repeat (4 * 40) @(negedge clk);
        expect_alarm({where, ", full windows at W = 4"});
        alarm_stream_stop = 1'b1;
      end
    join
    expect_write(CTRL_ADDRESS, 32'h0, OKAY, where);
    wait_idle(where);
  endtask

  // Each reset alone in traffic
  // W = 0 and L about 50, so every valid sample is a window of its own:
  // tracks at level 10 publish 100 and set their bits, tracks at 2 publish
  // 4 and never do. A bit is cleared only while its track is at 2, so no
  // publish races the clear. In the first cycle after each reset, disable
  // or enable ends, a write of one alarm register and a read of the other
  // are presented together. Every limit written keeps 4 under it and 100
  // over it.
  localparam logic [15:0] RESET_MASK = 16'h3C96;
  localparam logic [15:0] RESET_SOME = 16'h0412;
  localparam int RESET_TRACK = 4;
  localparam int RESET_UNDER = 2;
  localparam int RESET_OVER = 10;
  localparam int RESET_SETTLE = 80;
  localparam int RESET_LEAD = 20;
  localparam int RESET_FALL = 8;

  task automatic pulse_port_reset();
    aresetn = 1'b0;
    repeat (6) @(negedge clk);
    aresetn = 1'b1;
  endtask

  // Write one register and read the other in the same cycle
  task automatic alarm_both(logic [11:0] write_address, logic [31:0] write_data, logic [11:0] read_address,
                            string where, output logic [31:0] data);
    int write_response;
    int read_response;

    fork
      axi_write(write_address, write_data, write_response);
      axi_read(read_address, read_response, data);
    join
    if (write_response != OKAY || read_response != OKAY) begin
      fail($sformatf("%s: write of %03h answered %s, read of %03h %s", where, write_address,
                     response_name(write_response), read_address, response_name(read_response)));
    end
    if (read_accept_cycle < write_accept_cycle) begin
      fail($sformatf("%s: read accepted at aclk %0d, before the write at %0d", where, read_accept_cycle,
                     write_accept_cycle));
    end
  endtask

  task automatic alarm_tracks(logic [15:0] over, int cycles);
    alarm_levels(over, RESET_UNDER, RESET_OVER);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic test_alarm_resets();
    int response;
    int first_response;
    logic [31:0] data;
    logic [31:0] first_data;
    longint accept_cycle;
    string where;

    alarm_setup();
    alarm_levels(RESET_MASK, RESET_UNDER, RESET_OVER);
    alarm_limit(32'd50, "reset setup");
    expect_write(MSE_WINDOW_ADDRESS, 32'h0, OKAY, "reset setup");
    expect_write(CTRL_ADDRESS, CTRL_ENABLE, OKAY, "reset setup");
    alarm_stream_stop = 1'b0;
    fork
      alarm_stream(1 << 20);
      begin
        repeat (100) @(negedge clk);
        alarm_expected = RESET_MASK;
        expect_alarm("stream running");
        alarm_tracks(16'h0, RESET_SETTLE);
        expect_alarm("stream running under the limit");

        // aresetn under a read of MSE_ALARM keeps both registers
        where = "first cycle after aresetn";
        @(negedge clk);
        fork
          axi_read(MSE_ALARM_ADDRESS, response, data);
          begin
            repeat (3) @(negedge clk);
            pulse_port_reset();
            alarm_both(MSE_LIMIT_ADDRESS, 32'd60, MSE_ALARM_ADDRESS, where, first_data);
          end
        join
        if (response != OKAY && response != ABORTED) begin
          fail($sformatf("read of MSE_ALARM under aresetn answered %s", response_name(response)));
        end
        if (response == OKAY && data != 32'(RESET_MASK)) begin
          fail($sformatf("read of MSE_ALARM under aresetn returned %08h", data));
        end
        if (first_data != 32'(RESET_MASK)) begin
          fail($sformatf("%s: MSE_ALARM %08h, expected %08h", where, first_data, RESET_MASK));
        end
        expect_read(MSE_LIMIT_ADDRESS, OKAY, 32'd60, '1, "after aresetn, MSE_LIMIT");
        expect_alarm("after aresetn");

        // Comparisons go on after aresetn
        alarm_clear(16'(1 << RESET_TRACK), "after aresetn");
        alarm_tracks(16'(1 << RESET_TRACK), RESET_SETTLE);
        alarm_expected = RESET_MASK;
        expect_alarm("publish after aresetn");
        alarm_tracks(16'h0, RESET_SETTLE);

        // aresetn under a write of MSE_LIMIT, which may or may not land
        where = "first cycle after aresetn under a write";
        @(negedge clk);
        fork
          axi_write(MSE_LIMIT_ADDRESS, 32'd61, response);
          begin
            repeat (2) @(negedge clk);
            pulse_port_reset();
            alarm_both(MSE_ALARM_ADDRESS, 32'(RESET_SOME), MSE_LIMIT_ADDRESS, where, first_data);
          end
        join
        if (response != OKAY && response != ABORTED) begin
          fail($sformatf("write of MSE_LIMIT under aresetn answered %s", response_name(response)));
        end
        if ((first_data != 32'd60 && first_data != 32'd61) || (response == OKAY && first_data != 32'd61)) begin
          fail($sformatf("%s: MSE_LIMIT %08h after a write answered %s", where, first_data, response_name(response)));
        end
        $display("alarm: write of MSE_LIMIT under aresetn answered %s, MSE_LIMIT reads %0d", response_name(response),
                 first_data);
        alarm_expected = RESET_MASK & ~RESET_SOME;
        expect_alarm(where);

        // Disable in traffic. The cleared tracks go over RESET_LEAD cycles
        // before the write is issued. A detector-bus sample is its track's
        // input from three groups earlier, so their first samples over the
        // limit leave the channel only after ENABLE has fallen, while it
        // drains, and those sums must set the bits. ENABLE falls within
        // about four clk cycles of the write's acceptance, and aclk_count
        // counts every other clk edge.
        where = "first cycle after the disable";
        probe_track = RESET_TRACK;
        probe_level = RESET_OVER;
        probe_first = 0;
        probe_cycle = 0;
        alarm_tracks(RESET_MASK, RESET_LEAD);
        expect_write(CTRL_ADDRESS, 32'h0, OKAY, "disable in traffic");
        accept_cycle = 2 * write_accept_cycle;
        alarm_both(MSE_LIMIT_ADDRESS, 32'd62, MSE_ALARM_ADDRESS, where, first_data);
        if ((first_data[15:0] & ~RESET_SOME) != (RESET_MASK & ~RESET_SOME)
            || (first_data & ~32'(RESET_MASK)) != 0) begin
          fail($sformatf("%s: MSE_ALARM %08h, expected %04h with any of %04h", where, first_data,
                         RESET_MASK & ~RESET_SOME, RESET_SOME));
        end
        wait_idle(where);
        $display("alarm: track %0d over the limit on the detector bus %0d to %0d clk cycles after the disable",
                 RESET_TRACK, probe_first - accept_cycle, probe_cycle - accept_cycle);
        if (probe_first == 0 || probe_first < accept_cycle + RESET_FALL) begin
          fail($sformatf("disable in traffic: track %0d over the limit from clk %0d, not %0d after acceptance at %0d",
                         RESET_TRACK, probe_first, RESET_FALL, accept_cycle));
        end
        probe_track = -1;
        alarm_expected = RESET_MASK;
        expect_alarm("drained after the disable");
        expect_read(MSE_LIMIT_ADDRESS, OKAY, 32'd62, '1, "after the disable, MSE_LIMIT");
        expect_read(MSE_ADDRESS + 12'(4 * RESET_TRACK), OKAY, 32'(RESET_OVER * RESET_OVER), '1,
                    "after the disable, last sum");

        // The monitors' clear at enable, with MSE[t] holding sums over the
        // limit whose bits were cleared. The clear is no publish, so those
        // bits stay clear until the tracks publish over the limit again.
        where = "first cycle after the enable";
        alarm_tracks(16'h0, 8);
        alarm_clear(RESET_SOME, "before the enable");
        expect_write(CTRL_ADDRESS, CTRL_ENABLE, OKAY, "enable in traffic");
        alarm_both(MSE_LIMIT_ADDRESS, 32'd50, MSE_ALARM_ADDRESS, where, first_data);
        if (first_data != 32'(RESET_MASK & ~RESET_SOME)) begin
          fail($sformatf("%s: MSE_ALARM %08h, expected %08h", where, first_data, RESET_MASK & ~RESET_SOME));
        end
        repeat (RESET_SETTLE) @(negedge clk);
        expect_alarm("after the enable, under the limit");
        expect_read(MSE_ADDRESS + 12'(4 * RESET_TRACK), OKAY, 32'(RESET_UNDER * RESET_UNDER), '1,
                    "after the enable, next sum");
        alarm_tracks(RESET_SOME, RESET_SETTLE);
        alarm_expected = RESET_MASK;
        expect_alarm("after the enable, over the limit");
        alarm_tracks(16'h0, RESET_SETTLE);

        // rst_n clears both
        where = "first cycle after rst_n";
        rst_n = 1'b0;
        repeat (12) @(negedge clk);
        rst_n = 1'b1;
        alarm_both(MSE_LIMIT_ADDRESS, 32'd48, MSE_ALARM_ADDRESS, where, first_data);
        if (first_data != 32'h0) begin
          fail($sformatf("%s: MSE_ALARM %08h, expected 0", where, first_data));
        end
        alarm_expected = '0;
        expect_read(MSE_LIMIT_ADDRESS, OKAY, 32'd48, '1, "after rst_n, MSE_LIMIT");
        expect_alarm("after rst_n");

        // With L at 0 nothing sets, in traffic
        alarm_limit(32'h0, "L = 0 in traffic");
        expect_write(CTRL_ADDRESS, CTRL_ENABLE, OKAY, "enable after rst_n");
        alarm_tracks(RESET_MASK, 100);
        expect_alarm("L = 0 in traffic");
        alarm_limit(32'd50, "armed again after rst_n");
        repeat (RESET_SETTLE) @(negedge clk);
        alarm_expected = RESET_MASK;
        expect_alarm("armed again after rst_n");
        alarm_tracks(16'h0, RESET_SETTLE);

        // rst_n again, the other register read first
        where = "first cycle after the second rst_n";
        rst_n = 1'b0;
        repeat (12) @(negedge clk);
        rst_n = 1'b1;
        alarm_both(MSE_ALARM_ADDRESS, 32'hFFFF, MSE_LIMIT_ADDRESS, where, first_data);
        if (first_data != 32'h0) begin
          fail($sformatf("%s: MSE_LIMIT %08h, expected 0", where, first_data));
        end
        alarm_expected = '0;
        expect_alarm("after the second rst_n");
        alarm_stream_stop = 1'b1;
      end
    join
  endtask

  // Frame starts on the detector bus
  // Every valid word of a lane is counted, so word 8k is the first slot of
  // frame k. The loop is off, so no slot is skipped.
  localparam int SPACING_FRAMES = 40;

  bit     frame_watch = 1'b0;
  int     frame_words [4];
  longint frame_first [4][SPACING_FRAMES];

  always @(negedge clk) begin
    logic [11:0] lane_word;

    if (frame_watch && !scan_mode) begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_word = det_data[12*lane +: 12];
        if (lane_word[11]) begin
          if (int'(lane_word[10:9]) != (frame_words[lane] % 8) / 2) begin
            fail($sformatf("lane %0d slot %0d of frame %0d carries track %0d", lane, frame_words[lane] % 8,
                           frame_words[lane] / 8, lane_word[10:9]));
          end
          if (frame_words[lane] % 8 == 0 && frame_words[lane] / 8 < SPACING_FRAMES) begin
            frame_first[lane][frame_words[lane] / 8] = clk_count;
          end
          frame_words[lane]++;
        end
      end
    end
  end

  // One valid group after some idle cycles, returning the cycle in which
  // its phase 3 is on the bus
  task automatic send_group(int idle, output longint phase3_cycle);
    repeat (idle) begin
      @(negedge clk);
      drive_idle_bus();
    end
    for (int phase = 0; phase < 4; phase++) begin
      @(negedge clk);
      smp_valid = 1'b1;
      smp_phase = 2'(phase);
      smp_data = {$urandom, $urandom};
      servo_valid = 1'b0;
    end
    phase3_cycle = clk_count;
  endtask

  // Cycles from each frame's B3 to the next one's at the ports, the idle
  // cycles split between the gaps before groups A and B. A frame that waits
  // brings the next one a cycle closer to it, so a run of 8 after a waiting
  // frame keeps waiting.
  localparam int SPACING_STEPS = 34;
  localparam int SPACING_STEP [SPACING_STEPS] = '{40, 8, 9, 8, 8, 10, 9, 11, 13, 13, 15, 15, 14, 16, 17, 18,
                                                  19, 20, 21, 11, 15, 9, 14, 8, 13, 16, 64, 12, 10, 9, 17,
                                                  33, 8, 8};

  task automatic test_frame_spacing();
    longint b3 [SPACING_STEPS];
    longint start;
    longint base;
    longint unused;
    int idle;
    int spacing;
    int waits;

    enable_channel(32'h0, "frame spacing");
    for (int lane = 0; lane < 4; lane++) begin
      frame_words[lane] = 0;
    end
    frame_watch = 1'b1;
    for (int k = 0; k < SPACING_STEPS; k++) begin
      idle = SPACING_STEP[k] - 8;
      send_group(idle - idle / 3, unused);
      send_group(idle / 3, b3[k]);
    end
    idle_cycles(64);
    frame_watch = 1'b0;
    expect_write(CTRL_ADDRESS, 32'h0, OKAY, "frame spacing, disable");
    for (int lane = 0; lane < 4; lane++) begin
      if (frame_words[lane] != 8 * SPACING_STEPS) begin
        fail($sformatf("frame spacing: lane %0d carried %0d words, expected %0d", lane, frame_words[lane],
                       8 * SPACING_STEPS));
        return;
      end
    end

    // The first frame comes alone after the enable and sets the base
    // latency. A later frame starts one cycle late when it would start an
    // odd number of cycles, 13 or fewer, after the previous frame's start on
    // the same lane.
    base = frame_first[0][0] - b3[0];
    if (base < 8 || base > 40) begin
      fail($sformatf("frame spacing: first frame starts %0d cycles after its B3", base));
      return;
    end
    waits = 0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int k = 0; k < SPACING_STEPS; k++) begin
        start = b3[k] + base;
        spacing = 0;
        if (k > 0) begin
          spacing = int'(start - frame_first[lane][k - 1]);
          if (spacing % 2 == 1 && spacing <= 13) begin
            start++;
            waits++;
          end
        end
        if (frame_first[lane][k] != start) begin
          fail($sformatf("frame %0d, spacing %0d: lane %0d starts %0d cycles after its B3, expected %0d", k,
                         spacing, lane, frame_first[lane][k] - b3[k], start - b3[k]));
        end
      end
    end
    $display("frame spacing: %0d frames on each lane, base latency %0d cycles, %0d of them waited a cycle",
             SPACING_STEPS, base, waits / 4);
  endtask

  task automatic test_odd_gaps();
    run_case("oddgaps");
    pulse_core_reset(8);
    idle_cycles(8);
    test_frame_spacing();
  endtask

  // Run
  string second_test = "";

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    $display("yotei_tb: test %s, clk period %0.3f ns", test_name, period_ns);
    reset_all();
    case (test_name)
      "workload", "delays", "gaps", "rowswap", "rowswitch": run_case(test_name);
      "oddgaps": test_odd_gaps();
      "converge": begin
        run_case("converge");
        test_saturation();
      end
      "offsets": begin
        run_case("offsets");
        pulse_core_reset(8);
        idle_cycles(8);
        run_case("skips");
      end
      "resets": test_resets();
      "window": test_window();
      "mbist": test_mbist();
      "shift": test_shift();
      "tap": test_tap();
      "arbitration": test_arbitration();
      "axi_reset": test_port_reset_states();
      "core_reset_port": test_core_reset_port();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if ($value$plusargs("alarm=%s", alarm_phase)) begin
      case (alarm_phase)
        "thresholds": test_alarm_thresholds();
        "wide": test_alarm_wide();
        "edges": test_alarm_edges();
        "resets": test_alarm_resets();
        default: fail($sformatf("unknown alarm phase %s", alarm_phase));
      endcase
    end

    // A second test in the same run, after a core reset
    if ($value$plusargs("also=%s", second_test)) begin
      $display("yotei_tb: then test %s", second_test);
      pulse_core_reset(8);
      idle_cycles(8);
      case (second_test)
        "rowswitch": run_case(second_test);
        "oddgaps": test_odd_gaps();
        "axi_reset": test_port_reset_states();
        "core_reset_port": test_core_reset_port();
        default: fail($sformatf("unknown test %s", second_test));
      endcase
    end
    idle_cycles(16);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d failed checks)", failures);
    end
    $finish;
  end

endmodule
