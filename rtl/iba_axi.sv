module iba_axi (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        rst,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  // byte offset unread: every register and memory half is 32-bit aligned
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // transfer to the core, held levels
  input  logic        core_ready,
  input  logic        core_idle,
  output logic        req,
  output logic        req_write,
  output logic [15:2] req_address,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_strobe,
  input  logic        ack,
  input  logic [31:0] ack_rdata
);

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    AXI_IDLE,
    AXI_READ_ADDRESS,
    AXI_WRITE_ADDRESS,
    AXI_REQUEST,
    AXI_RESPONSE
  } axi_state_t;

  axi_state_t state;
  logic       prefer_read;
  logic       address_taken;
  logic       data_taken;
  logic       address_done;
  logic       data_done;
  logic       response_taken;
  logic       accept;

  // a new transfer needs the core ready and its previous transfer fully closed
  assign accept = core_ready & core_idle & ~ack;
  assign address_done = address_taken | (s_axi_awvalid & s_axi_awready);
  assign data_done = data_taken | (s_axi_wvalid & s_axi_wready);
  assign response_taken = (s_axi_bvalid & s_axi_bready) | (s_axi_rvalid & s_axi_rready);

  // handshake outputs, cleared at the pin reset
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else if (rst) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      case (state)
        AXI_IDLE: begin
          if (accept && s_axi_arvalid && (prefer_read || !s_axi_awvalid)) begin
            s_axi_arready <= 1'b1;
          end else if (accept && s_axi_awvalid) begin
            s_axi_awready <= 1'b1;
            s_axi_wready <= 1'b1;
          end
        end
        AXI_READ_ADDRESS: begin
          s_axi_arready <= 1'b0;
        end
        AXI_WRITE_ADDRESS: begin
          if (s_axi_awvalid) begin
            s_axi_awready <= 1'b0;
          end
          if (s_axi_wvalid) begin
            s_axi_wready <= 1'b0;
          end
        end
        AXI_REQUEST: begin
          if (ack || !core_ready) begin
            s_axi_bvalid <= req_write;
            s_axi_rvalid <= ~req_write;
          end
        end
        AXI_RESPONSE: begin
          if (response_taken) begin
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
          end
        end
        default: begin
          s_axi_awready <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge axi_clk) begin
    if (rst) begin
      state <= AXI_IDLE;
      prefer_read <= 1'b0;
      address_taken <= 1'b0;
      data_taken <= 1'b0;
      req <= 1'b0;
      req_write <= 1'b0;
      req_address <= '0;
      req_wdata <= '0;
      req_strobe <= '0;
      s_axi_bresp <= RESPONSE_OKAY;
      s_axi_rresp <= RESPONSE_OKAY;
      s_axi_rdata <= '0;
    end else begin
      case (state)
        AXI_IDLE: begin
          address_taken <= 1'b0;
          data_taken <= 1'b0;
          if (accept && s_axi_arvalid && (prefer_read || !s_axi_awvalid)) begin
            state <= AXI_READ_ADDRESS;
          end else if (accept && s_axi_awvalid) begin
            state <= AXI_WRITE_ADDRESS;
          end
        end
        AXI_READ_ADDRESS: begin
          // arvalid was seen in idle and stays up until the handshake
          state <= AXI_REQUEST;
          prefer_read <= 1'b0;
          req <= 1'b1;
          req_write <= 1'b0;
          req_address <= s_axi_araddr[15:2];
        end
        AXI_WRITE_ADDRESS: begin
          if (s_axi_awvalid && s_axi_awready) begin
            address_taken <= 1'b1;
            req_address <= s_axi_awaddr[15:2];
          end
          if (s_axi_wvalid && s_axi_wready) begin
            data_taken <= 1'b1;
            req_wdata <= s_axi_wdata;
            req_strobe <= s_axi_wstrb;
          end
          if (address_done && data_done) begin
            state <= AXI_REQUEST;
            prefer_read <= 1'b1;
            req <= 1'b1;
            req_write <= 1'b1;
          end
        end
        AXI_REQUEST: begin
          // a core reset ends an accepted transfer with an error
          if (ack || !core_ready) begin
            state <= AXI_RESPONSE;
            req <= 1'b0;
            s_axi_bresp <= ack ? RESPONSE_OKAY : RESPONSE_SLVERR;
            s_axi_rresp <= ack ? RESPONSE_OKAY : RESPONSE_SLVERR;
            s_axi_rdata <= ack ? ack_rdata : 32'd0;
          end
        end
        AXI_RESPONSE: begin
          if (response_taken) begin
            state <= AXI_IDLE;
          end
        end
        default: begin
          state <= AXI_IDLE;
        end
      endcase
    end
  end

  assert property (@(posedge axi_clk) disable iff (rst) s_axi_arready |-> s_axi_arvalid);
  assert property (@(posedge axi_clk) disable iff (rst) req && !ack && core_ready |=> req);
  assert property (@(posedge axi_clk) disable iff (rst) !req && ack |=> !req);

endmodule
