`timescale 1ns/1ps

module reset_x_tb #(
  parameter int SHARDS = 4
);

  localparam time PERIOD = 2ns;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 700;
  localparam int WAIT_LIMIT = 400;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic time_tick = 1'b0;

  logic [3:0]       host_valid = '0;
  logic [3:0][9:0]  host_vf = '0;
  logic [3:0][19:0] host_bytes = '0;
  wire  [3:0]       host_ready;

  wire         grant_valid;
  wire  [9:0]  grant_vf;
  wire  [12:0] grant_bytes;
  wire         grant_active;
  logic        credit_return = 1'b0;

  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  wire         s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  wire  [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;

  // axi_clk is clk / 2 with its rising edges on clk's
  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #(PERIOD / 2);
    forever begin
      axi_clk = ~axi_clk;
      #(PERIOD);
    end
  end

  nosaxa_iba #(.SHARDS(SHARDS)) dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .time_tick     (time_tick),
    .host0_valid   (host_valid[0]),
    .host0_vf      (host_vf[0]),
    .host0_bytes   (host_bytes[0]),
    .host0_ready   (host_ready[0]),
    .host1_valid   (host_valid[1]),
    .host1_vf      (host_vf[1]),
    .host1_bytes   (host_bytes[1]),
    .host1_ready   (host_ready[1]),
    .host2_valid   (host_valid[2]),
    .host2_vf      (host_vf[2]),
    .host2_bytes   (host_bytes[2]),
    .host2_ready   (host_ready[2]),
    .host3_valid   (host_valid[3]),
    .host3_vf      (host_vf[3]),
    .host3_bytes   (host_bytes[3]),
    .host3_ready   (host_ready[3]),
    .grant_valid   (grant_valid),
    .grant_vf      (grant_vf),
    .grant_bytes   (grant_bytes),
    .grant_active  (grant_active),
    .credit_return (credit_return),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // unknown outputs, from the release of both resets on
  localparam int SIGNALS = 14;
  localparam string NAMES [SIGNALS] = '{
    "host0_ready", "host1_ready", "host2_ready", "host3_ready", "grant_valid", "grant_active",
    "s_axi_awready", "s_axi_wready", "s_axi_arready", "s_axi_bvalid", "s_axi_rvalid",
    "grant_vf and grant_bytes with grant_valid", "s_axi_bresp with s_axi_bvalid", "s_axi_rresp with s_axi_rvalid"
  };

  logic        checking = 1'b0;
  int          cycle = 0;
  int          unknown [SIGNALS];
  int          first [SIGNALS];
  logic [SIGNALS-1:0] bad;

  initial begin
    for (int i = 0; i < SIGNALS; i++) begin
      unknown[i] = 0;
      first[i] = -1;
    end
  end

  always @(negedge clk) begin
    if (checking) begin
      bad = '0;
      for (int h = 0; h < 4; h++) bad[h] = $isunknown(host_ready[h]);
      bad[4] = $isunknown(grant_valid);
      bad[5] = $isunknown(grant_active);
      bad[6] = $isunknown(s_axi_awready);
      bad[7] = $isunknown(s_axi_wready);
      bad[8] = $isunknown(s_axi_arready);
      bad[9] = $isunknown(s_axi_bvalid);
      bad[10] = $isunknown(s_axi_rvalid);
      bad[11] = grant_valid !== 1'b0 && $isunknown({grant_vf, grant_bytes});
      bad[12] = s_axi_bvalid !== 1'b0 && $isunknown(s_axi_bresp);
      bad[13] = s_axi_rvalid !== 1'b0 && $isunknown(s_axi_rresp);
      for (int i = 0; i < SIGNALS; i++) begin
        if (bad[i]) begin
          if (unknown[i] == 0) begin
            first[i] = cycle;
            $display("cycle %0d after release: %s unknown", cycle, NAMES[i]);
          end
          unknown[i]++;
        end
      end
      cycle++;
    end
  end

  // meter ticks, every 16 cycles
  always begin
    repeat (16) @(posedge clk);
    time_tick <= ~time_tick;
  end

  // a transfer that never completes is reported and counted, and the run goes on
  int stalls = 0;

  function automatic void stall(string what);
    $display("cycle %0d after release: %s in %0d cycles", cycle, what, WAIT_LIMIT);
    stalls++;
  endfunction

  // AXI transfers, driven after a rising edge of axi_clk and sampled at the next
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    int   waited = 0;
    logic address_taken = 1'b0;
    logic data_taken = 1'b0;
    @(negedge clk);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    while (!(address_taken && data_taken)) begin
      @(posedge axi_clk);
      if (!address_taken && s_axi_awready === 1'b1) begin
        address_taken = 1'b1;
        s_axi_awvalid <= 1'b0;
      end
      if (!data_taken && s_axi_wready === 1'b1) begin
        data_taken = 1'b1;
        s_axi_wvalid <= 1'b0;
      end
      if (++waited > WAIT_LIMIT) begin
        stall($sformatf("write to %h not taken", address));
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
        return;
      end
    end
    while (s_axi_bvalid !== 1'b1) begin
      @(posedge axi_clk);
      if (++waited > WAIT_LIMIT) begin
        stall($sformatf("no write response from %h", address));
        return;
      end
    end
    @(posedge axi_clk);
    s_axi_bready <= 1'b0;
    $display("write %h: response %b", address, s_axi_bresp);
  endtask

  task automatic axi_read(input logic [15:0] address);
    int waited = 0;
    @(negedge clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    do begin
      @(posedge axi_clk);
      if (++waited > WAIT_LIMIT) begin
        stall($sformatf("read of %h not taken", address));
        s_axi_arvalid <= 1'b0;
        return;
      end
    end while (s_axi_arready !== 1'b1);
    s_axi_arvalid <= 1'b0;
    while (s_axi_rvalid !== 1'b1) begin
      @(posedge axi_clk);
      if (++waited > WAIT_LIMIT) begin
        stall($sformatf("no read data from %h", address));
        return;
      end
    end
    $display("read %h: %h, response %b", address, s_axi_rdata, s_axi_rresp);
    @(posedge axi_clk);
    s_axi_rready <= 1'b0;
  endtask

  task automatic doorbell(input int host, input logic [9:0] vf, input logic [19:0] bytes);
    int waited = 0;
    @(negedge clk);
    host_valid[host] = 1'b1;
    host_vf[host] = vf;
    host_bytes[host] = bytes;
    do begin
      @(posedge clk);
      if (++waited > WAIT_LIMIT) begin
        stall($sformatf("doorbell on host %0d not taken", host));
        host_valid[host] <= 1'b0;
        return;
      end
    end while (host_ready[host] !== 1'b1);
    host_valid[host] <= 1'b0;
  endtask

  int grants = 0;
  always @(posedge clk) if (checking && grant_valid === 1'b1) grants++;

  initial begin
    int failed;

    // both resets at their minimum lengths, released together: eight clk edges are four axi_clk edges
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    checking = 1'b1;

    // the sweep, then credits, doorbells and register traffic
    while (grant_active !== 1'b1) begin
      @(posedge clk);
      if (cycle > WAIT_LIMIT) begin
        stall("no grant_active");
        break;
      end
    end
    $display("grant_active at cycle %0d after release", cycle);
    for (int i = 0; i < 4; i++) begin
      @(negedge clk) credit_return = 1'b1;
      @(negedge clk) credit_return = 1'b0;
    end
    for (int h = 0; h < 4; h++) doorbell(h, 10'(37 * h + 5), 20'(1500 + 100 * h));
    doorbell(0, 10'd5, 20'd64);
    axi_write(16'h0018, 32'd20000);
    axi_read(16'h0000);
    axi_read(16'h0014);
    while (cycle < RUN_CYCLES) @(posedge clk);

    failed = 0;
    for (int i = 0; i < SIGNALS; i++) begin
      if (unknown[i] != 0) begin
        $display("%s unknown in %0d cycles, first at cycle %0d", NAMES[i], unknown[i], first[i]);
        failed++;
      end
    end
    $display("reset_x: %0d cycles checked, %0d grants", cycle, grants);
    if (failed != 0 || stalls != 0) begin
      $error("reset_x: %0d outputs unknown after the resets, %0d transfers stalled", failed, stalls);
    end else begin
      $display("reset_x: every control output known after the resets");
    end
    $finish;
  end

endmodule
