// Register file on clk, serving one AXI transfer at a time.
// A transfer arrives on a level request from the slave, is decoded in the
// next cycle and then answered locally, broadcast to all four partitions on
// the configuration bus, or sent to one partition as a weight access. The
// acknowledge is held until the request falls. After a reset we answer a
// request that is still high from before with SLVERR and wait to see it low.
module yotei_register_file #(
  parameter int TAPS = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset_early_n,
  input  logic         scan_en,

  input  logic         request,
  input  logic         request_write,
  input  logic [9:0]   request_address,
  input  logic [15:0]  request_data,
  output logic         acknowledge,
  output logic         acknowledge_error,
  output logic [31:0]  acknowledge_data,
  output logic         busy,
  output logic         access_active,

  output logic         ctrl_enable,
  output logic         ctrl_lead_row,
  output logic [7:0]   delay,
  output logic [6:0]   target,
  output logic [3:0]   bin_shift,
  output logic [3:0]   mse_window,
  output logic [255:0] calibration,

  input  logic         delay_quiet,
  input  logic         delay_filled,
  input  logic [3:0]   partition_drained,
  input  logic [511:0] mse,
  input  logic [15:0]  mse_alarm_set,
  output logic [30:0]  mse_threshold,
  output logic         mse_limit_set,
  output logic         channel_idle,

  output logic         mbist_register_start,
  input  logic         mbist_busy,
  input  logic         mbist_done,
  input  logic [5:0]   mbist_fail_map,

  output logic [3:0]   cfg_req,
  output logic         cfg_we,
  output logic [12:0]  cfg_addr,
  output logic [11:0]  cfg_wdata,
  input  logic [3:0]   cfg_ack,
  input  logic [47:0]  cfg_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5954_0100;

  // Word addresses
  localparam logic [9:0] ADDRESS_ID = 10'd0;
  localparam logic [9:0] ADDRESS_CTRL = 10'd1;
  localparam logic [9:0] ADDRESS_DELAY = 10'd2;
  localparam logic [9:0] ADDRESS_STATUS = 10'd3;
  localparam logic [9:0] ADDRESS_TARGET = 10'd4;
  localparam logic [9:0] ADDRESS_LMS_SHIFT = 10'd5;
  localparam logic [9:0] ADDRESS_LOOP = 10'd6;
  localparam logic [9:0] ADDRESS_BIN_SHIFT = 10'd7;
  localparam logic [9:0] ADDRESS_MSE_WINDOW = 10'd8;
  localparam logic [9:0] ADDRESS_MBIST_CTRL = 10'd9;
  localparam logic [9:0] ADDRESS_MBIST_STATUS = 10'd10;
  localparam logic [9:0] ADDRESS_WIN_ADDR = 10'd12;
  localparam logic [9:0] ADDRESS_WIN_DATA = 10'd13;
  localparam logic [9:0] ADDRESS_MSE_LIMIT = 10'd14;
  localparam logic [9:0] ADDRESS_MSE_ALARM = 10'd15;
  localparam logic [5:0] BLOCK_CAL = 6'h04;
  localparam logic [5:0] BLOCK_MSE = 6'h08;

  // Partition register addresses
  localparam logic [12:0] CFG_CTRL = 13'h0000;
  localparam logic [12:0] CFG_TARGET = 13'h0001;
  localparam logic [12:0] CFG_LMS_SHIFT = 13'h0002;
  localparam logic [12:0] CFG_KP_SHIFT = 13'h0003;
  localparam logic [12:0] CFG_KI_SHIFT = 13'h0004;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    WAIT_QUIET,
    WAIT_CFG,
    ACK
  } file_state_t;

  file_state_t state;
  logic        armed;

  // Registers
  logic        ctrl_adapt;
  logic        ctrl_loop;
  logic [3:0]  lms_shift;
  logic [4:0]  kp_shift;
  logic [4:0]  ki_shift;
  logic [13:0] window_address;

  // Status
  logic [3:0] drained_q;
  logic       drained_all;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drained_q <= '0;
    end else begin
      drained_q <= partition_drained;
    end
  end

  // The delay line's quiet flag is registered here. It comes from the
  // sample registers by the south pins and reached the calibration clock
  // gates through the settings decode, which missed setup at the slow
  // corner. Nothing starts the line while ctrl_enable is low, so a quiet
  // line stays quiet: the registered flag, taken with !ctrl_enable, is high
  // only while the line is quiet, and rises one cycle after it.
  logic delay_quiet_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_quiet_q <= 1'b1;
    end else begin
      delay_quiet_q <= delay_quiet;
    end
  end

  assign drained_all = &drained_q;
  assign channel_idle = !ctrl_enable && drained_all && delay_quiet_q;
  assign busy = (state != IDLE);
  assign access_active = request || busy;

  // Transfer capture
  logic        op_write;
  logic [9:0]  op_index;
  logic [15:0] op_data;
  logic        op_clk;
  logic        take;

  assign take = (state == IDLE) && request && armed && reset_early_n;

  yotei_clock_gate u_op_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_write <= request_write;
    op_index <= request_address;
    op_data <= request_data;
  end

  // Address decode
  logic sel_cal;
  logic sel_mse;
  logic sel_plain_read;
  logic refuse_settings;
  logic tap_invalid;
  logic [1:0] window_partition;

  assign sel_cal = (op_index[9:4] == BLOCK_CAL);
  assign sel_mse = (op_index[9:4] == BLOCK_MSE);
  assign refuse_settings = !channel_idle || mbist_busy;
  assign tap_invalid = (window_address[3:0] >= 4'(2 * TAPS));
  assign window_partition = window_address[13:12];

  always_comb begin
    case (op_index)
      ADDRESS_ID, ADDRESS_CTRL, ADDRESS_DELAY, ADDRESS_STATUS, ADDRESS_TARGET,
      ADDRESS_LMS_SHIFT, ADDRESS_LOOP, ADDRESS_BIN_SHIFT, ADDRESS_MSE_WINDOW,
      ADDRESS_MBIST_CTRL, ADDRESS_MBIST_STATUS, ADDRESS_WIN_ADDR: sel_plain_read = 1'b1;
      default: sel_plain_read = sel_cal || sel_mse;
    endcase
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (op_index)
      ADDRESS_ID:           read_value = ID_VALUE;
      ADDRESS_CTRL:         read_value[3:0] = {ctrl_loop, ctrl_adapt, ctrl_lead_row, ctrl_enable};
      ADDRESS_DELAY:        read_value[7:0] = delay;
      ADDRESS_STATUS:       read_value[3:0] = {mbist_busy, delay_filled, drained_all, channel_idle};
      ADDRESS_TARGET:       read_value[6:0] = target;
      ADDRESS_LMS_SHIFT:    read_value[3:0] = lms_shift;
      ADDRESS_LOOP:         read_value[12:0] = {ki_shift, 3'b000, kp_shift};
      ADDRESS_BIN_SHIFT:    read_value[3:0] = bin_shift;
      ADDRESS_MSE_WINDOW:   read_value[3:0] = mse_window;
      ADDRESS_MBIST_STATUS: read_value[13:0] = {mbist_fail_map, 6'b000000, |mbist_fail_map, mbist_done};
      ADDRESS_WIN_ADDR:     read_value[13:0] = window_address;
      default: begin
        if (sel_cal) begin
          read_value[15:0] = calibration[16 * op_index[3:0] +: 16];
        end else if (sel_mse) begin
          read_value = mse[32 * op_index[3:0] +: 32];
        end
      end
    endcase
  end

  // MSE alarm
  // The alarm's read data and its two addresses come in after the read
  // multiplexer and the action decode, so the multiplexer keeps its arms.
  logic        alarm_decode;
  logic        limit_write;
  logic        window_write;
  logic [15:0] alarm_clear;
  logic [15:0] limit_next;
  logic [3:0]  window_next;
  logic [31:0] threshold_next;
  logic [15:0] mse_limit;
  logic [15:0] mse_alarm;

  logic        alarm_access;
  logic [15:0] alarm_read_data;

  assign alarm_decode = (state == DECODE) && reset_early_n;
  assign alarm_access = alarm_decode && (op_index == ADDRESS_MSE_LIMIT || op_index == ADDRESS_MSE_ALARM);
  assign limit_write = alarm_decode && op_write && (op_index == ADDRESS_MSE_LIMIT);
  assign window_write = alarm_decode && op_write && (op_index == ADDRESS_MSE_WINDOW);
  assign alarm_clear = (alarm_decode && op_write && (op_index == ADDRESS_MSE_ALARM)) ? op_data : 16'h0000;

  always_comb begin
    alarm_read_data = '0;
    if (alarm_decode && !op_write) begin
      case (op_index)
        ADDRESS_STATUS:    alarm_read_data[4] = |mse_alarm;
        ADDRESS_MSE_LIMIT: alarm_read_data = mse_limit;
        ADDRESS_MSE_ALARM: alarm_read_data = mse_alarm;
        default: ;
      endcase
    end
  end

  // Threshold L x 2^W + 2^W - 1, formed as L shifted up with W ones below
  // it. It follows a write of L or W on the same edge, so each comparison
  // uses L and W as they are at its own edge.
  assign limit_next = limit_write ? op_data : mse_limit;
  assign window_next = window_write ? op_data[3:0] : mse_window;
  assign threshold_next = (32'(limit_next) << window_next) | ~(32'hFFFF_FFFF << window_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mse_limit <= '0;
      mse_threshold <= '0;
      mse_alarm <= '0;
    end else begin
      mse_limit <= limit_next;
      mse_threshold <= threshold_next[30:0];
      mse_alarm <= mse_alarm_set | (mse_alarm & ~alarm_clear);
    end
  end

  assign mse_limit_set = (mse_limit != 16'h0000);

  // Outcome of a decoded transfer
  typedef enum logic [2:0] {
    DO_ERROR,
    DO_REPLY,
    DO_LOCAL,
    DO_BROADCAST,
    DO_WINDOW,
    DO_QUIET,
    DO_START
  } action_t;

  action_t     action;
  logic [12:0] issue_address;
  logic [11:0] issue_data;

  always_comb begin
    action = DO_ERROR;
    issue_address = CFG_CTRL;
    issue_data = {9'h000, op_data[3], op_data[2], op_data[0]};
    if (!op_write) begin
      if (op_index == ADDRESS_WIN_DATA) begin
        if (!refuse_settings && !tap_invalid) begin
          action = DO_WINDOW;
        end
      end else if (sel_plain_read) begin
        action = DO_REPLY;
      end
    end else begin
      case (op_index)
        ADDRESS_CTRL: begin
          if ((op_data[1] != ctrl_lead_row && refuse_settings) || (op_data[0] && mbist_busy)) begin
            action = DO_ERROR;
          end else if (ctrl_enable && !op_data[0]) begin
            action = DO_QUIET;
          end else begin
            action = DO_BROADCAST;
          end
        end
        ADDRESS_DELAY: begin
          if (!refuse_settings) begin
            action = DO_LOCAL;
          end
        end
        ADDRESS_TARGET: begin
          action = DO_BROADCAST;
          issue_address = CFG_TARGET;
          issue_data = {5'h00, op_data[6:0]};
        end
        ADDRESS_LMS_SHIFT: begin
          action = DO_BROADCAST;
          issue_address = CFG_LMS_SHIFT;
          issue_data = {8'h00, op_data[3:0]};
        end
        ADDRESS_LOOP: begin
          action = DO_BROADCAST;
          issue_address = CFG_KP_SHIFT;
          issue_data = {7'h00, op_data[4:0]};
        end
        ADDRESS_BIN_SHIFT, ADDRESS_MSE_WINDOW, ADDRESS_WIN_ADDR: begin
          action = DO_LOCAL;
        end
        ADDRESS_WIN_DATA: begin
          if (!refuse_settings && !tap_invalid) begin
            action = DO_WINDOW;
          end
          issue_data = op_data[11:0];
        end
        ADDRESS_MBIST_CTRL: begin
          if (!op_data[0]) begin
            action = DO_REPLY;
          end else if (!refuse_settings) begin
            action = DO_START;
          end
        end
        default: begin
          if (sel_cal) begin
            action = DO_LOCAL;
          end
        end
      endcase
    end
    if (action == DO_WINDOW) begin
      issue_address = {1'b1, window_address[11:0]};
    end
  end

  assign mbist_register_start = (state == DECODE) && reset_early_n && (action == DO_START);

  // Partition replies are registered at the boundary, because the wire from
  // the far partition takes most of the cycle. Each partition has its own
  // register, so the partition select acts only after them.
  logic [3:0]  cfg_ack_q;
  logic [47:0] cfg_rdata_q;
  logic [11:0] window_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack_q <= '0;
      cfg_rdata_q <= '0;
    end else begin
      cfg_ack_q <= cfg_ack;
      cfg_rdata_q <= cfg_rdata;
    end
  end

  // Sequencer
  logic [3:0] acks_waiting;
  logic [3:0] acks_left;
  logic       loop_second;
  logic       decode_local;

  assign acks_left = acks_waiting & ~cfg_ack_q;
  assign window_rdata = cfg_rdata_q[12 * window_partition +: 12];
  assign decode_local = (state == DECODE) && reset_early_n && (action == DO_LOCAL);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      armed <= 1'b0;
      acknowledge <= 1'b0;
      acknowledge_error <= 1'b0;
      acknowledge_data <= '0;
      cfg_req <= '0;
      cfg_we <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
      acks_waiting <= '0;
      loop_second <= 1'b0;
      ctrl_enable <= 1'b0;
      ctrl_lead_row <= 1'b0;
      ctrl_adapt <= 1'b0;
      ctrl_loop <= 1'b0;
      target <= '0;
      lms_shift <= '0;
      kp_shift <= '0;
      ki_shift <= '0;
    end else begin
      cfg_req <= '0;
      if (!request) begin
        armed <= 1'b1;
      end

      // Nothing new starts in the cycle before the core reset.
      if (reset_early_n) begin
        case (state)
          IDLE: begin
            if (request && !armed) begin
              acknowledge <= 1'b1;
              acknowledge_error <= 1'b1;
              acknowledge_data <= '0;
              state <= ACK;
            end else if (request) begin
              state <= DECODE;
            end
          end

          DECODE: begin
            acknowledge_error <= 1'b0;
            acknowledge_data <= {16'h0000, alarm_read_data};
            loop_second <= (op_index == ADDRESS_LOOP);
            case (action)
              DO_ERROR: begin
                acknowledge <= 1'b1;
                acknowledge_error <= !alarm_access;
                state <= ACK;
              end
              DO_REPLY: begin
                acknowledge <= 1'b1;
                acknowledge_data <= read_value | {16'h0000, alarm_read_data};
                state <= ACK;
              end
              DO_LOCAL, DO_START: begin
                acknowledge <= 1'b1;
                state <= ACK;
              end
              DO_QUIET: begin
                ctrl_enable <= 1'b0;
                state <= WAIT_QUIET;
              end
              DO_BROADCAST: begin
                cfg_req <= 4'b1111;
                acks_waiting <= 4'b1111;
                state <= WAIT_CFG;
              end
              default: begin
                cfg_req <= 4'b0001 << window_partition;
                acks_waiting <= 4'b0001 << window_partition;
                state <= WAIT_CFG;
              end
            endcase
            cfg_we <= op_write;
            cfg_addr <= issue_address;
            cfg_wdata <= issue_data;
          end

          // The partitions are told of a disable only after the delay line
          // has sent its last group, so no partition sees samples after it.
          WAIT_QUIET: begin
            if (delay_quiet_q) begin
              cfg_req <= 4'b1111;
              acks_waiting <= 4'b1111;
              state <= WAIT_CFG;
            end
          end

          WAIT_CFG: begin
            acks_waiting <= acks_left;
            if (acks_left == 4'b0000) begin
              if (loop_second) begin
                loop_second <= 1'b0;
                cfg_req <= 4'b1111;
                acks_waiting <= 4'b1111;
                cfg_addr <= CFG_KI_SHIFT;
                cfg_wdata <= {7'h00, op_data[12:8]};
              end else begin
                acknowledge <= 1'b1;
                state <= ACK;
                case (op_index)
                  ADDRESS_CTRL: begin
                    {ctrl_loop, ctrl_adapt, ctrl_lead_row, ctrl_enable} <= op_data[3:0];
                  end
                  ADDRESS_TARGET: begin
                    target <= op_data[6:0];
                  end
                  ADDRESS_LMS_SHIFT: begin
                    lms_shift <= op_data[3:0];
                  end
                  ADDRESS_LOOP: begin
                    kp_shift <= op_data[4:0];
                    ki_shift <= op_data[12:8];
                  end
                  default: begin
                    if (!op_write) begin
                      acknowledge_data <= {{20{window_rdata[11]}}, window_rdata};
                    end
                  end
                endcase
              end
            end
          end

          ACK: begin
            if (!request) begin
              acknowledge <= 1'b0;
              state <= IDLE;
            end
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // Local settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= '0;
      bin_shift <= '0;
      mse_window <= '0;
      window_address <= '0;
    end else if (decode_local) begin
      case (op_index)
        ADDRESS_DELAY:      delay <= op_data[7:0];
        ADDRESS_BIN_SHIFT:  bin_shift <= op_data[3:0];
        ADDRESS_MSE_WINDOW: mse_window <= op_data[3:0];
        ADDRESS_WIN_ADDR:   window_address <= op_data[13:0];
        default: ;
      endcase
    end
  end

  // Calibration
  for (genvar track = 0; track < 16; track++) begin : g_cal
    logic        selected;
    logic        cal_clk;
    logic [15:0] value;

    assign selected = decode_local && sel_cal && (op_index[3:0] == track);

    yotei_clock_gate u_cal_gate (
      .clk         (clk),
      .enable      (selected),
      .test_enable (scan_en),
      .gated_clk   (cal_clk)
    );

    always_ff @(posedge cal_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= op_data;
      end
    end

    assign calibration[16 * track +: 16] = value;
  end

endmodule
