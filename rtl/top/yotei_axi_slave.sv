// AXI4-Lite slave on aclk, one transfer at a time.
// Every port is an aclk flop, so ready is raised only after the registered
// valid has been seen, and the handshake then falls on the next edge. The
// transfer is handed to the register file on a level request held until the
// acknowledge arrives. A write waiting together with a read goes first.
module yotei_axi_slave (
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        core_ready,

  input  logic [11:2] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_wdata,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:2] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [15:0] request_data,
  input  logic        acknowledge,
  input  logic        acknowledge_error,
  input  logic [31:0] acknowledge_data,
  input  logic        register_busy
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Port registers
  logic        awvalid_q;
  logic        wvalid_q;
  logic        arvalid_q;
  logic [11:2] awaddr_q;
  logic [15:0] wdata_q;
  logic [11:2] araddr_q;

  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      awvalid_q <= 1'b0;
      wvalid_q <= 1'b0;
      arvalid_q <= 1'b0;
    end else begin
      awvalid_q <= s_axi_awvalid;
      wvalid_q <= s_axi_wvalid;
      arvalid_q <= s_axi_arvalid;
    end
  end

  always_ff @(posedge aclk) begin
    awaddr_q <= s_axi_awaddr;
    wdata_q <= s_axi_wdata;
    araddr_q <= s_axi_araddr;
  end

  // Transfer sequence
  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    READ_ACCEPT,
    WAIT_ACK,
    RESPOND
  } slave_state_t;

  slave_state_t state;
  logic         can_accept;

  // A completion left over from before an aresetn is still seen as busy.
  assign can_accept = core_ready && !register_busy && !acknowledge;

  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= '0;
      request <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (can_accept && awvalid_q && wvalid_q) begin
            s_axi_awready <= 1'b1;
            s_axi_wready <= 1'b1;
            state <= WRITE_ACCEPT;
          end else if (can_accept && arvalid_q) begin
            s_axi_arready <= 1'b1;
            state <= READ_ACCEPT;
          end
        end

        WRITE_ACCEPT: begin
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
          request_write <= 1'b1;
          request_address <= awaddr_q;
          request_data <= wdata_q;
          if (core_ready) begin
            request <= 1'b1;
            state <= WAIT_ACK;
          end else begin
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= SLVERR;
            state <= RESPOND;
          end
        end

        READ_ACCEPT: begin
          s_axi_arready <= 1'b0;
          request_write <= 1'b0;
          request_address <= araddr_q;
          if (core_ready) begin
            request <= 1'b1;
            state <= WAIT_ACK;
          end else begin
            s_axi_rvalid <= 1'b1;
            s_axi_rresp <= SLVERR;
            s_axi_rdata <= '0;
            state <= RESPOND;
          end
        end

        WAIT_ACK: begin
          if (acknowledge || !core_ready) begin
            request <= 1'b0;
            state <= RESPOND;
            if (request_write) begin
              s_axi_bvalid <= 1'b1;
              s_axi_bresp <= (acknowledge && !acknowledge_error) ? OKAY : SLVERR;
            end else begin
              s_axi_rvalid <= 1'b1;
              s_axi_rresp <= (acknowledge && !acknowledge_error) ? OKAY : SLVERR;
              s_axi_rdata <= acknowledge ? acknowledge_data : '0;
            end
          end
        end

        RESPOND: begin
          if (s_axi_bvalid && s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            state <= IDLE;
          end
          if (s_axi_rvalid && s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
