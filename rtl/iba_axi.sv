module iba_axi (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        rst_n,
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

  // one write and one read held, each until its response handshake
  logic        aw_taken;
  logic        w_taken;
  logic        ar_taken;
  logic [15:2] write_address;
  logic [15:2] read_address;
  logic        aw_fire;
  logic        w_fire;
  logic        ar_fire;
  logic        b_fire;
  logic        r_fire;
  logic        aw_taken_next;
  logic        w_taken_next;
  logic        ar_taken_next;
  logic        write_pending;
  logic        read_pending;
  logic        core_free;

  assign aw_fire = s_axi_awvalid & s_axi_awready;
  assign w_fire = s_axi_wvalid & s_axi_wready;
  assign ar_fire = s_axi_arvalid & s_axi_arready;
  assign b_fire = s_axi_bvalid & s_axi_bready;
  assign r_fire = s_axi_rvalid & s_axi_rready;
  assign aw_taken_next = (aw_taken | aw_fire) & ~b_fire;
  assign w_taken_next = (w_taken | w_fire) & ~b_fire;
  assign ar_taken_next = (ar_taken | ar_fire) & ~r_fire;

  // held and not yet sent to the core or answered
  assign write_pending = aw_taken & w_taken & ~s_axi_bvalid & ~(req & req_write);
  assign read_pending = ar_taken & ~s_axi_rvalid & ~(req & ~req_write);

  // the core takes a new request once its previous one is fully closed
  assign core_free = core_ready & core_idle & ~ack;

  // held flags, cleared at the pin reset together with the responses, so that nothing held is sent to the core
  // again in the three edges before the synchronized reset arrives
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      aw_taken <= 1'b0;
      w_taken <= 1'b0;
      ar_taken <= 1'b0;
    end else if (rst) begin
      aw_taken <= 1'b0;
      w_taken <= 1'b0;
      ar_taken <= 1'b0;
    end else begin
      aw_taken <= aw_taken_next;
      w_taken <= w_taken_next;
      ar_taken <= ar_taken_next;
    end
  end

  // address and data readies. rst_n reaches them only at an axi_clk edge, so that the master and the slave see the
  // same handshake. its release comes while core_ready is low, and the kit cell keeps it behind that one gate.
  logic ready_enable;

  AND2x2_ASAP7_75t_L u_ready_enable (
    .A (rst_n),
    .B (core_ready),
    .Y (ready_enable)
  );

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
    end else if (rst) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_awready <= ready_enable & ~aw_taken_next;
      s_axi_wready <= ready_enable & ~w_taken_next;
      s_axi_arready <= ready_enable & ~ar_taken_next;
    end
  end

  // responses, cleared at the pin reset. a held access with the core in reset ends with an error.
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else if (rst) begin
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      if (b_fire) begin
        s_axi_bvalid <= 1'b0;
      end
      if (r_fire) begin
        s_axi_rvalid <= 1'b0;
      end
      if (req && (ack || !core_ready)) begin
        if (req_write) begin
          s_axi_bvalid <= 1'b1;
        end else begin
          s_axi_rvalid <= 1'b1;
        end
      end else if (!req && !core_ready && write_pending) begin
        s_axi_bvalid <= 1'b1;
      end else if (!req && !core_ready && read_pending) begin
        s_axi_rvalid <= 1'b1;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (rst) begin
      write_address <= '0;
      read_address <= '0;
      req <= 1'b0;
      req_write <= 1'b0;
      req_address <= '0;
      req_wdata <= '0;
      req_strobe <= '0;
      s_axi_bresp <= RESPONSE_OKAY;
      s_axi_rresp <= RESPONSE_OKAY;
      s_axi_rdata <= '0;
    end else begin
      if (aw_fire) begin
        write_address <= s_axi_awaddr[15:2];
      end
      // the core samples the data only when a write request rises, so it may be taken during a read
      if (w_fire) begin
        req_wdata <= s_axi_wdata;
        req_strobe <= s_axi_wstrb;
      end
      if (ar_fire) begin
        read_address <= s_axi_araddr[15:2];
      end

      // core transfer, the write first
      if (req) begin
        if (ack || !core_ready) begin
          req <= 1'b0;
          if (req_write) begin
            s_axi_bresp <= ack ? RESPONSE_OKAY : RESPONSE_SLVERR;
          end else begin
            s_axi_rresp <= ack ? RESPONSE_OKAY : RESPONSE_SLVERR;
            s_axi_rdata <= ack ? ack_rdata : 32'd0;
          end
        end
      end else if (!core_ready && write_pending) begin
        s_axi_bresp <= RESPONSE_SLVERR;
      end else if (!core_ready && read_pending) begin
        s_axi_rresp <= RESPONSE_SLVERR;
        s_axi_rdata <= 32'd0;
      end else if (core_free && write_pending) begin
        req <= 1'b1;
        req_write <= 1'b1;
        req_address <= write_address;
      end else if (core_free && read_pending) begin
        req <= 1'b1;
        req_write <= 1'b0;
        req_address <= read_address;
      end
    end
  end

  assert property (@(posedge axi_clk) disable iff (rst || !axi_rst_n || !rst_n) req && !ack && core_ready |=> req);
  assert property (@(posedge axi_clk) disable iff (rst || !axi_rst_n || !rst_n) !req && ack |=> !req);
  assert property (@(posedge axi_clk) disable iff (rst || !axi_rst_n || !rst_n) !core_ready |-> !(aw_fire || w_fire || ar_fire));
  assert property (@(posedge axi_clk) disable iff (rst || !axi_rst_n) !rst_n |=> !(s_axi_awready || s_axi_wready || s_axi_arready));

endmodule
