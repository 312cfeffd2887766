module nosaxa_iba
  import iba_pkg::*;
#(
  parameter int SHARDS = 4
) (
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rst_n,
  // the AXI reset enters its synchronizer and clears the slave's handshake registers
  /* verilator lint_off SYNCASYNCNET */
  input  logic        axi_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        time_tick,

  input  logic        host0_valid,
  input  logic [9:0]  host0_vf,
  input  logic [19:0] host0_bytes,
  output logic        host0_ready,
  input  logic        host1_valid,
  input  logic [9:0]  host1_vf,
  input  logic [19:0] host1_bytes,
  output logic        host1_ready,
  input  logic        host2_valid,
  input  logic [9:0]  host2_vf,
  input  logic [19:0] host2_bytes,
  output logic        host2_ready,
  input  logic        host3_valid,
  input  logic [9:0]  host3_vf,
  input  logic [19:0] host3_bytes,
  output logic        host3_ready,

  output logic        grant_valid,
  output logic [9:0]  grant_vf,
  output logic [12:0] grant_bytes,
  output logic        grant_active,
  input  logic        credit_return,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        scan_en,
  input  logic        scan_mode,
  // chains are stitched after placement, so scan_in is unread here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  localparam int LOCAL_BITS = local_bits(SHARDS);

  if (SHARDS != 4 && SHARDS != 8) begin : g_shards_check
    $error("SHARDS must be 4 or 8");
  end

  assign scan_out = '0;

  // resets, one registered core branch for each shard and each unit group
  localparam int RESET_INTAKE = SHARDS;
  localparam int RESET_SELECT = SHARDS + 1;
  localparam int RESET_ENGINE = SHARDS + 2;
  localparam int RESET_REGS = SHARDS + 3;

  logic [SHARDS+3:0] core_rst;
  logic              axi_rst;

  iba_reset_sync #(.COPIES(SHARDS + 4)) u_core_reset (
    .clk        (clk),
    .port_rst_n (rst_n),
    .scan_mode  (scan_mode),
    .rst        (core_rst)
  );

  iba_reset_sync u_axi_reset (
    .clk        (axi_clk),
    .port_rst_n (axi_rst_n),
    .scan_mode  (scan_mode),
    .rst        (axi_rst)
  );

  // shard buses
  logic [SHARDS-1:0]                        db_valid;
  logic [SHARDS-1:0][LOCAL_BITS-1:0]        db_vf;
  logic [SHARDS-1:0][BYTES_BITS-1:0]        db_bytes;
  logic [SHARDS-1:0]                        db_ready;
  logic [SHARDS-1:0]                        head_valid;
  logic [SHARDS-1:0]                        head_inprof;
  logic [SHARDS-1:0][TAG_BITS-1:0]          head_tag;
  logic [SHARDS-1:0][LOCAL_BITS-1:0]        head_vf;
  logic [SHARDS-1:0]                        pick;
  logic [SHARDS-1:0]                        gnt_valid;
  logic [SHARDS-1:0][LOCAL_BITS-1:0]        gnt_vf;
  logic [SHARDS-1:0][GRANT_BYTES_BITS-1:0]  gnt_bytes;
  logic [SHARDS-1:0]                        sw_req;
  logic                                     sw_write;
  logic [1:0]                               sw_mem;
  logic [LOCAL_BITS-1:0]                    sw_vf;
  logic [63:0]                              sw_wdata;
  logic [3:0]                               sw_wmask;
  logic [SHARDS-1:0]                        sw_ack;
  logic [SHARDS-1:0][63:0]                  sw_rdata;
  logic [SHARDS-1:0]                        gather_req;
  logic [SHARDS-1:0][LOCAL_BITS-1:0]        gather_vf;
  logic [SHARDS-1:0]                        gather_ack;
  logic [SHARDS-1:0][15:0]                  gather_demand;
  logic [SHARDS-1:0]                        gather_keyed;
  logic [SHARDS-1:0]                        write_req;
  logic [SHARDS-1:0][LOCAL_BITS-1:0]        write_vf;
  logic [SHARDS-1:0][15:0]                  write_inverse;
  logic [SHARDS-1:0]                        write_ack;
  logic [SHARDS-1:0]                        overflow_pulse;
  logic [SHARDS-1:0][LOCAL_BITS-1:0]        overflow_vf;
  logic [SHARDS-1:0]                        sweep_done;
  logic [SHARDS-1:0][BINS-1:0]              bins_inprof;
  logic [SHARDS-1:0][BINS-1:0]              bins_excess;

  // time bases and status
  logic [METER_BITS-1:0] meter_time;
  logic [TAG_BITS-1:0]   vtime_inprof;
  logic [TAG_BITS-1:0]   vtime_excess;
  logic                  core_ready;
  logic                  spend;
  logic                  credit_available;
  logic [7:0]            credit_count;
  logic                  over_return;
  logic [31:0]           grant_count;
  logic                  pick_valid;
  logic                  pick_inprof;
  logic [TAG_BITS-1:0]   pick_tag;
  logic                  engine_enable;
  logic [31:0]           window_length;
  logic [23:0]           capacity;
  logic                  engine_busy;
  logic [31:0]           windows;

  // intake
  logic [3:0] host_ready;

  iba_intake #(.SHARDS(SHARDS)) u_intake (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst        (core_rst[RESET_INTAKE]),
    .core_ready (core_ready),
    .host_valid ({host3_valid, host2_valid, host1_valid, host0_valid}),
    .host_vf    ({host3_vf, host2_vf, host1_vf, host0_vf}),
    .host_bytes ({host3_bytes, host2_bytes, host1_bytes, host0_bytes}),
    .host_ready (host_ready),
    .db_valid   (db_valid),
    .db_vf      (db_vf),
    .db_bytes   (db_bytes),
    .db_ready   (db_ready)
  );

  assign host0_ready = host_ready[0];
  assign host1_ready = host_ready[1];
  assign host2_ready = host_ready[2];
  assign host3_ready = host_ready[3];

  // shards
  for (genvar s = 0; s < SHARDS; s++) begin : g_shard
    iba_shard #(.SHARDS(SHARDS), .SHARD_INDEX(s)) u_shard (
      .clk            (clk),
      .rst            (core_rst[s]),
      .port_rst_n     (rst_n),
      .scan_en        (scan_en),
      .db_valid       (db_valid[s]),
      .db_vf          (db_vf[s]),
      .db_bytes       (db_bytes[s]),
      .db_ready       (db_ready[s]),
      .head_valid     (head_valid[s]),
      .head_inprof    (head_inprof[s]),
      .head_tag       (head_tag[s]),
      .head_vf        (head_vf[s]),
      .pick           (pick[s]),
      .gnt_valid      (gnt_valid[s]),
      .gnt_vf         (gnt_vf[s]),
      .gnt_bytes      (gnt_bytes[s]),
      .meter_time     (meter_time),
      .vtime_inprof   (vtime_inprof),
      .vtime_excess   (vtime_excess),
      .bins_inprof    (bins_inprof[s]),
      .bins_excess    (bins_excess[s]),
      .sw_req         (sw_req[s]),
      .sw_write       (sw_write),
      .sw_mem         (sw_mem),
      .sw_vf          (sw_vf),
      .sw_wdata       (sw_wdata),
      .sw_wmask       (sw_wmask),
      .sw_ack         (sw_ack[s]),
      .sw_rdata       (sw_rdata[s]),
      .eng_gather_req (gather_req[s]),
      .eng_gather_vf  (gather_vf[s]),
      .eng_gather_ack (gather_ack[s]),
      .eng_demand     (gather_demand[s]),
      .eng_keyed      (gather_keyed[s]),
      .eng_write_req  (write_req[s]),
      .eng_write_vf   (write_vf[s]),
      .eng_inverse    (write_inverse[s]),
      .eng_write_ack  (write_ack[s]),
      .overflow_pulse (overflow_pulse[s]),
      .overflow_vf    (overflow_vf[s]),
      .sweep_done     (sweep_done[s])
    );
  end

  // selector and grant port
  iba_select #(.SHARDS(SHARDS)) u_select (
    .clk              (clk),
    .rst              (core_rst[RESET_SELECT]),
    .port_rst_n       (rst_n),
    .head_valid       (head_valid),
    .head_inprof      (head_inprof),
    .head_tag         (head_tag),
    .head_vf          (head_vf),
    .credit_available (credit_available),
    .spend            (spend),
    .pick             (pick),
    .pick_valid       (pick_valid),
    .pick_inprof      (pick_inprof),
    .pick_tag         (pick_tag)
  );

  iba_grant #(.SHARDS(SHARDS)) u_grant (
    .clk              (clk),
    .rst_n            (rst_n),
    .rst              (core_rst[RESET_SELECT]),
    .sweep_done       (&sweep_done),
    .spend            (spend),
    .credit_available (credit_available),
    .credit_count     (credit_count),
    .over_return      (over_return),
    .credit_return    (credit_return),
    .gnt_valid        (gnt_valid),
    .gnt_vf           (gnt_vf),
    .gnt_bytes        (gnt_bytes),
    .core_ready       (core_ready),
    .grant_active     (grant_active),
    .grant_valid      (grant_valid),
    .grant_vf         (grant_vf),
    .grant_bytes      (grant_bytes),
    .grant_count      (grant_count)
  );

  // occupied tag bins of the whole block
  logic [BINS-1:0] block_bins_inprof;
  logic [BINS-1:0] block_bins_excess;

  always_comb begin
    block_bins_inprof = '0;
    block_bins_excess = '0;
    for (int s = 0; s < SHARDS; s++) begin
      block_bins_inprof = block_bins_inprof | bins_inprof[s];
      block_bins_excess = block_bins_excess | bins_excess[s];
    end
  end

  iba_vtime u_vtime (
    .clk          (clk),
    .rst          (core_rst[RESET_SELECT]),
    .port_rst_n   (rst_n),
    .time_tick    (time_tick),
    .pick_valid   (pick_valid),
    .pick_inprof  (pick_inprof),
    .pick_tag     (pick_tag),
    .bins_inprof  (block_bins_inprof),
    .bins_excess  (block_bins_excess),
    .meter_time   (meter_time),
    .vtime_inprof (vtime_inprof),
    .vtime_excess (vtime_excess)
  );

  // max-min engine
  iba_maxmin #(.SHARDS(SHARDS)) u_maxmin (
    .clk           (clk),
    .rst           (core_rst[RESET_ENGINE]),
    .port_rst_n    (rst_n),
    .scan_en       (scan_en),
    .engine_enable (engine_enable),
    .window_length (window_length),
    .capacity      (capacity),
    .busy          (engine_busy),
    .windows       (windows),
    .gather_req    (gather_req),
    .gather_vf     (gather_vf),
    .gather_ack    (gather_ack),
    .gather_demand (gather_demand),
    .gather_keyed  (gather_keyed),
    .write_req     (write_req),
    .write_vf      (write_vf),
    .write_inverse (write_inverse),
    .write_ack     (write_ack)
  );

  // registers and the AXI slave
  logic        req;
  logic        req_write;
  logic [15:2] req_address;
  logic [31:0] req_wdata;
  logic [3:0]  req_strobe;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        core_idle;

  iba_regs #(.SHARDS(SHARDS)) u_regs (
    .clk            (clk),
    .rst            (core_rst[RESET_REGS]),
    .port_rst_n     (rst_n),
    .scan_en        (scan_en),
    .core_ready     (core_ready),
    .req            (req),
    .req_write      (req_write),
    .req_address    (req_address),
    .req_wdata      (req_wdata),
    .req_strobe     (req_strobe),
    .ack            (ack),
    .ack_rdata      (ack_rdata),
    .idle           (core_idle),
    .grant_active   (grant_active),
    .engine_busy    (engine_busy),
    .credit_count   (credit_count),
    .over_return    (over_return),
    .vtime_inprof   (vtime_inprof),
    .vtime_excess   (vtime_excess),
    .meter_time     (meter_time),
    .windows        (windows),
    .grants         (grant_count),
    .overflow_pulse (overflow_pulse),
    .overflow_vf    (overflow_vf),
    .engine_enable  (engine_enable),
    .window_length  (window_length),
    .capacity       (capacity),
    .sw_req         (sw_req),
    .sw_write       (sw_write),
    .sw_mem         (sw_mem),
    .sw_vf          (sw_vf),
    .sw_wdata       (sw_wdata),
    .sw_wmask       (sw_wmask),
    .sw_ack         (sw_ack),
    .sw_rdata       (sw_rdata)
  );

  iba_axi u_axi (
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .rst_n         (rst_n),
    .rst           (axi_rst),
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
    .core_ready    (core_ready),
    .core_idle     (core_idle),
    .req           (req),
    .req_write     (req_write),
    .req_address   (req_address),
    .req_wdata     (req_wdata),
    .req_strobe    (req_strobe),
    .ack           (ack),
    .ack_rdata     (ack_rdata)
  );

endmodule
