`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN = 64;
  localparam int MAX_CYCLES = 8192;
  localparam time PERIOD = 10ns;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // both clocks run together in shift
  always #(PERIOD / 2) clk = ~clk;

  nosaxa_iba dut (
    .clk           (clk),
    .axi_clk       (clk),
    .rst_n         (1'b1),
    .axi_rst_n     (1'b1),
    .time_tick     (1'b0),
    .host0_valid   (1'b0),
    .host0_vf      ('0),
    .host0_bytes   ('0),
    .host0_ready   (),
    .host1_valid   (1'b0),
    .host1_vf      ('0),
    .host1_bytes   ('0),
    .host1_ready   (),
    .host2_valid   (1'b0),
    .host2_vf      ('0),
    .host2_bytes   ('0),
    .host2_ready   (),
    .host3_valid   (1'b0),
    .host3_vf      ('0),
    .host3_bytes   ('0),
    .host3_ready   (),
    .grant_valid   (),
    .grant_vf      (),
    .grant_bytes   (),
    .grant_active  (),
    .credit_return (1'b0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  ('0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // chain table: flop count from bit 2, bit 1 untraced, bit 0 inverting
  logic [31:0] chains [CHAINS];
  int          length [CHAINS];
  logic        invert [CHAINS];
  logic        sent   [CHAINS][MAX_CYCLES];
  int          wrong  [CHAINS];
  int          compared [CHAINS];

  // one pseudo-random stream for each chain
  logic [15:0] lfsr [CHAINS];

  function automatic logic [15:0] step(logic [15:0] value);
    return {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
  endfunction

  initial begin
    string path;
    int    longest;
    int    flush;
    int    cycles;
    int    failed;

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan_tb: no +chains= table");
    $readmemh(path, chains);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if ($isunknown(chains[c])) $fatal(1, "scan_tb: chain %0d missing from %s", c, path);
      length[c] = chains[c] >> 2;
      invert[c] = chains[c][0];
      longest = length[c] > longest ? length[c] : longest;
      lfsr[c] = 16'h1d0f ^ 16'(c * 16'h0b53) | 16'h0001;
      wrong[c] = 0;
      compared[c] = 0;
    end
    flush = longest + 8;
    cycles = flush + longest + PATTERN;
    if (cycles > MAX_CYCLES) $fatal(1, "scan_tb: chains of %0d flops are longer than the bench allows", longest);

    // at each falling edge: compare what the last rising edge shifted out, then present the next bit. A bit
    // presented before rising edge k is seen after rising edge k + length - 1, at falling edge k + length.
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (k >= flush) begin
          logic expected;
          expected = sent[c][k - length[c]] ^ invert[c];
          compared[c]++;
          if (scan_out[c] !== expected) begin
            if (wrong[c] == 0) begin
              $display("chain %0d: cycle %0d shifted out %b, expected %b", c, k, scan_out[c], expected);
            end
            wrong[c]++;
          end
        end
        sent[c][k] = k < flush ? 1'b0 : lfsr[c][0];
        if (k >= flush) lfsr[c] = step(lfsr[c]);
        scan_in[c] = sent[c][k];
      end
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %2d: %0d flops, %s, %0d bits compared, %0d wrong", c, length[c],
               invert[c] ? "inverting" : "not inverting", compared[c], wrong[c]);
      if (chains[c][1]) begin
        $display("chain %0d: not traced in the netlist", c);
        failed++;
      end else if (wrong[c] != 0 || compared[c] < length[c] + PATTERN) begin
        failed++;
      end
    end
    if (failed != 0) $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
    else $display("scan shift: all %0d chains pass", CHAINS);
    $finish;
  end

endmodule
