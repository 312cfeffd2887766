`timescale 1ns/1ps

module iba_tb;
  import iba_model_pkg::*;

  localparam int QUEUE_DEPTH = 16;
  localparam int AXI_RESPONSE_LIMIT = 32;
  localparam int IDLE_LATENCY_LIMIT = 12;
  localparam int KEY_TO_HEAP_LIMIT = 1024;
  localparam int INTAKE_LIMIT = 1024;
  // a shard takes a doorbell in every cycle that no grant (every other cycle at most) or owed scrub (one in eight
  // at most) takes
  localparam int DOORBELL_RATE_MIN = 375;
  // four ports share a busy shard's doorbell slots, at least one in five cycles beside grants, owed scrubs and
  // software accesses, so a doorbell behind the two in its port's skid buffer waits about 40 cycles at most
  localparam int PORT_WAIT_LIMIT = 64;
  // a busy shard has an RMW slot to spare at least every other cycle, and a round of doorbells to its committed VFs
  // puts eight on the four ports at once, so at one doorbell in two to four cycles they pass in about 32 cycles
  localparam int BUSY_DOORBELL_WAIT_LIMIT = 2 * 32;
  // promotion keys that a full heap takes with no credit: swaps while the excess queue holds at most six keys take
  // it from its one waiting key to seven, and the three that promotions may fill in the in-profile queue follow
  localparam int PROMOTION_BOUND = 6 + 3;
  localparam int WALK_CYCLES = 2048;
  localparam int DOORBELL_MAX = 1048575;
  localparam int COMMITTED_RATE = 100;
  localparam int COMMITTED_BURST = 65535;
  localparam int CORE_RESET_MIN = 8;
  localparam int AXI_RESET_MIN = 4;
  localparam int ADDR_ID = 'h0000;
  localparam int ADDR_CONTROL = 'h0004;
  localparam int ADDR_STATUS = 'h0008;
  localparam int ADDR_ERROR = 'h000C;
  localparam int ADDR_ERROR_VF = 'h0010;
  localparam int ADDR_CREDITS = 'h0014;
  localparam int ADDR_WINDOW = 'h0018;
  localparam int ADDR_CAPACITY = 'h001C;
  localparam int ADDR_VTIME = 'h0020;
  localparam int ADDR_METER_TIME = 'h0024;
  localparam int ADDR_WINDOWS = 'h0028;
  localparam int ADDR_GRANTS = 'h002C;
  localparam int ID_VALUE = 'h49424101;
  localparam int MEM_CONFIG = 0;
  localparam int MEM_STATE = 1;
  localparam int MEM_USAGE = 2;
  localparam int OKAY = 0;
  localparam int SLVERR = 2;

  // clocks and resets
  real period_ns;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n;
  logic axi_rst_n;
  logic time_tick = 1'b0;

  // ports
  logic [3:0] host_valid = '0;
  logic [9:0] host_vf [4] = '{default: '0};
  logic [19:0] host_bytes [4] = '{default: '0};
  logic [3:0] host_ready;
  logic grant_valid;
  logic [9:0] grant_vf;
  logic [12:0] grant_bytes;
  logic grant_active;
  logic credit_return = 1'b0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  nosaxa_iba dut (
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
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  iba_model model;

  // the shard count is read from the length of the first reset sweep, since the bench cannot see the parameter
  int shards = 0;
  int vfs_per_shard = 128;
  int sweep_limit = 136;

  // bookkeeping
  longint cycle = 0;
  longint axi_cycle = 0;
  int errors = 0;
  string first_error = "";
  string current_case = "none";
  bit judging = 0;
  int previous_window = 65536;
  longint ticks_at_case = 0;
  longint last_aw_cycle = -1;
  longint last_ar_axi_cycle = -1;
  int background_running = 0;

  function automatic void fail(string message);
    errors++;
    if (errors == 1) first_error = $sformatf("%s: %s", current_case, message);
    if (errors <= 20) $display("BENCH ERROR at cycle %0d (%s): %s", cycle, current_case, message);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) fail(message);
  endfunction

  // clock generation: axi_clk rises on every second rising edge of clk
  initial begin
    period_ns = 0.9009;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge axi_clk) axi_cycle <= axi_cycle + 1;

  // reset observation. Host and grant transfers may complete at the first clk edge that samples rst_n low but at no
  // later one, and an AXI transfer only after a whole cycle of axi_rst_n high.
  bit core_reset_touched = 1;
  bit core_reset_sampled = 0;
  // at power-up the host and grant outputs are undefined until the first clk edge that samples rst_n low, and the
  // partners ignore them up to and including that edge
  bit outputs_defined = 0;
  bit axi_reset_touched_clk = 1;
  bit axi_reset_touched = 1;
  bit core_reset_sampled_axi = 1;
  longint core_release_cycle = -1;
  longint core_ready_cycle = -1;
  longint core_ready_axi_cycle = -1;
  bit core_ready_seen = 0;
  int sweep_cycles_seen = -1;
  longint axi_release_cycle = -1;

  longint core_reset_ticks = 0;
  bit model_reset_due = 0;

  always @(negedge rst_n) begin
    core_reset_touched = 1;
    core_reset_ticks = ticks;
    model_reset_due = 1;
  end

  // the model forgets the core's state only after the first edge that samples rst_n low, whose handshakes complete
  always @(negedge clk) begin
    if (model_reset_due && core_reset_sampled) begin
      model.reset(core_reset_ticks);
      grants_since_reset = 0;
      model_reset_due = 0;
    end
  end

  int axi_reset_count = 0;

  always @(negedge axi_rst_n) begin
    axi_reset_touched = 1;
    axi_reset_touched_clk = 1;
    axi_reset_count++;
  end

  // meter ticks, toggled between clock edges
  bit tick_enable = 0;
  // set by the loads that give one tick in four cycles, which the four-shard bench otherwise slows to five
  bit tick_exact = 0;
  int tick_interval = 4;
  longint ticks = 0;
  longint last_tick_cycle = -100000;
  longint ticks_since_reset = 0;
  longint ticks_at_release = 0;
  longint release_cycle = 0;
  longint first_tick_after_release = -1;
  bit quiet_release = 1;

  // the meter counts from the core reset; a tick near the release may or may not count
  always @(posedge rst_n) begin
    ticks_at_release = ticks;
    release_cycle = cycle;
    first_tick_after_release = -1;
    quiet_release = cycle - last_tick_cycle > 3 * CORE_RESET_MIN;
  end

  function automatic bit meter_settled();
    return quiet_release && (first_tick_after_release < 0 ||
                             (first_tick_after_release - release_cycle > 8 && cycle - last_tick_cycle > 16 * vfs_per_shard + 64));
  endfunction

  initial begin
    forever begin
      @(posedge clk);
      if (tick_enable) begin
        repeat ((shards == 4 && tick_interval < 5 && !tick_exact ? 5 : tick_interval) - 1) @(posedge clk);
        #(period_ns * (0.2 + 0.6 * real'($urandom_range(100)) / 100.0));
        time_tick = ~time_tick;
        ticks++;
        last_tick_cycle = cycle;
        if (rst_n && first_tick_after_release < 0) first_tick_after_release = cycle;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) ticks_since_reset <= 0;
    model.record_meter(cycle, ticks);
  end

  // host drivers
  typedef struct {
    int vf;
    int bytes;
  } doorbell_request_t;

  doorbell_request_t host_queue [4][$];
  longint host_accept_cycle [4];
  longint doorbells_accepted = 0;
  bit host_random_stall = 0;

  // doorbells whose transfer cycle a load reads back, found by their place in the order of their port's transfers
  typedef struct {
    int host;
    longint place;
    int vf;
    longint posted;
    longint taken;
  } watched_doorbell_t;

  longint port_transfers [4] = '{default: 0};
  watched_doorbell_t watched [$];

  always @(posedge clk) begin
    for (int h = 0; h < 4; h++) begin
      if (judging && outputs_defined && host_valid[h] && host_ready[h]) begin
        check(!core_reset_sampled, $sformatf("host %0d transfer after an edge that sampled the core reset", h));
        model.doorbell(host_vf[h], host_bytes[h], cycle);
        host_accept_cycle[h] = cycle;
        doorbells_accepted++;
      end
      if (outputs_defined && host_valid[h] && host_ready[h] && host_queue[h].size() > 0) begin
        foreach (watched[i]) if (watched[i].host == h && watched[i].place == port_transfers[h]) watched[i].taken = cycle;
        port_transfers[h]++;
        void'(host_queue[h].pop_front());
      end
    end
  end

  // longest wait of a doorbell at a host port, from valid to the handshake
  longint port_wait [4] = '{default: 0};
  longint port_wait_max = 0;

  always @(posedge clk) begin
    for (int h = 0; h < 4; h++) begin
      if (host_valid[h]) port_wait[h]++;
      if (host_valid[h] && host_ready[h]) begin
        if (port_wait[h] > port_wait_max) port_wait_max = port_wait[h];
        port_wait[h] = 0;
      end
    end
  end

  // host inputs change at the falling edge, away from the sampling edge
  always @(negedge clk) begin
    for (int h = 0; h < 4; h++) begin
      if (host_queue[h].size() > 0 && !(host_random_stall && !host_valid[h] && $urandom_range(3) == 0)) begin
        host_valid[h] = 1'b1;
        host_vf[h] = 10'(host_queue[h][0].vf);
        host_bytes[h] = 20'(host_queue[h][0].bytes);
      end else begin
        host_valid[h] = 1'b0;
      end
    end
  end

  function automatic void post(int host, int vf, int bytes);
    doorbell_request_t request;
    request.vf = vf;
    request.bytes = bytes;
    host_queue[host].push_back(request);
  endfunction

  function automatic void post_watched(int host, int vf, int bytes);
    watched_doorbell_t entry;
    entry.host = host;
    entry.place = port_transfers[host] + host_queue[host].size();
    entry.vf = vf;
    entry.posted = cycle;
    entry.taken = -1;
    watched.push_back(entry);
    post(host, vf, bytes);
  endfunction

  function automatic bit hosts_idle();
    for (int h = 0; h < 4; h++) if (host_queue[h].size() > 0 || host_valid[h]) return 0;
    return 1;
  endfunction

  // DMA engine: a grant queue of sixteen entries that returns one credit per free entry. A load that lengthens the
  // queue while grant_active is high gets the credits of the added entries, as if they had been free at the start
  int dma_entries = QUEUE_DEPTH;
  int dma_entries_returned = QUEUE_DEPTH;
  int dma_occupancy = 0;
  int dma_owed = 0;
  bit dma_started = 0;
  bit dma_hold = 0;
  bit dma_drain = 1;
  int dma_drain_every = 1;
  bit dma_force_return = 0;
  int dma_budget = 0;
  bit credit_next = 0;
  longint returns_counted = 0;
  int credit_expected = 0;
  bit over_return_expected = 0;

  always @(posedge clk) begin
    bit drive;

    // credit count as the interface defines it
    if (!grant_active) begin
      credit_expected = 0;
    end else if (credit_return) begin
      returns_counted++;
      if (credit_expected == 255) over_return_expected = 1;
      else credit_expected++;
    end
    if (judging && outputs_defined && grant_valid) credit_expected--;

    if (grant_valid && judging && outputs_defined) begin
      dma_occupancy++;
      if (dma_occupancy > dma_entries) fail($sformatf("grant beyond the credits of a %0d-entry queue", dma_entries));
    end
    if (dma_drain && dma_occupancy > 0 && (cycle % dma_drain_every) == 0) begin
      dma_occupancy--;
      if (dma_started) dma_owed++;
    end
    if (!grant_active) begin
      dma_started = 0;
      dma_owed = 0;
    end else if (!dma_started) begin
      dma_started = 1;
      dma_owed = dma_entries - dma_occupancy;
      dma_entries_returned = dma_entries;
    end else if (dma_entries > dma_entries_returned) begin
      dma_owed += dma_entries - dma_entries_returned;
      dma_entries_returned = dma_entries;
    end
    drive = dma_started && dma_owed > 0 && (!dma_hold || dma_budget > 0);
    if (drive) begin
      dma_owed--;
      if (dma_hold) dma_budget--;
    end
    credit_next = drive || dma_force_return;
  end

  always @(negedge clk) credit_return = credit_next;

  // grant monitor
  longint grants_seen = 0;
  longint grants_per_shard [MAX_SHARDS];
  longint last_grant_cycle_of_shard [MAX_SHARDS];
  longint first_grant_cycle = -1;
  longint last_grant_cycle = -1;
  int last_grant_vf = -1;
  int last_grant_bytes = 0;
  longint grants_since_reset = 0;
  int grant_order [$];
  longint last_grant_of_vf [VFS];
  int closest_grants = 1000;

  initial foreach (last_grant_of_vf[v]) last_grant_of_vf[v] = -100;

  always @(posedge clk) begin
    string message;
    int shard;

    if (judging && outputs_defined && grant_valid) begin
      check(!core_reset_sampled, "grant delivered after an edge that sampled the core reset");
      check(grant_active, "grant while grant_active is low");
      check(!$isunknown(grant_vf) && !$isunknown(grant_bytes), "grant fields unknown");
      shard = grant_vf % shards;
      check(last_grant_cycle_of_shard[shard] != cycle - 1,
            $sformatf("shard %0d granted in two consecutive cycles", shard));
      last_grant_cycle_of_shard[shard] = cycle;
      if (cycle - last_grant_of_vf[grant_vf] < closest_grants) closest_grants = int'(cycle - last_grant_of_vf[grant_vf]);
      check(cycle - last_grant_of_vf[grant_vf] >= 3,
            $sformatf("VF %0d granted %0d cycles after its last grant", grant_vf, cycle - last_grant_of_vf[grant_vf]));
      last_grant_of_vf[grant_vf] = cycle;
      message = model.grant(grant_vf, grant_bytes, cycle);
      if (message != "") fail(message);
      grants_seen++;
      grants_per_shard[shard]++;
      if (first_grant_cycle < 0) first_grant_cycle = cycle;
      last_grant_cycle = cycle;
      last_grant_vf = grant_vf;
      last_grant_bytes = grant_bytes;
      grants_since_reset++;
      grant_order.push_back(grant_vf);
    end
  end

  // port checks in every cycle
  always @(posedge clk) begin
    if (judging) begin
      check(!outputs_defined || !$isunknown({host_ready, grant_valid, grant_active}), "control output unknown");
      if (core_reset_sampled) begin
        check(host_ready == 0, "host ready after an edge that sampled the core reset");
        check(!grant_valid, "grant_valid after an edge that sampled the core reset");
        check(!grant_active, "grant_active after an edge that sampled the core reset");
      end
      if (rst_n && !core_ready_seen && core_release_cycle >= 0) begin
        check(!grant_valid, "grant before grant_active");
        check(host_ready == 0 || cycle - core_release_cycle >= vfs_per_shard,
              "host ready before the sweep could end");
      end
      if (core_ready_seen && rst_n && !core_reset_touched) check(grant_active, "grant_active fell without a core reset");
    end

    // sweep length
    if (rst_n && !core_reset_touched && core_release_cycle < 0) core_release_cycle = cycle;
    if (core_release_cycle >= 0 && !core_ready_seen && grant_active && rst_n) begin
      core_ready_seen = 1;
      core_ready_cycle = cycle;
      core_ready_axi_cycle = axi_cycle;
      sweep_cycles_seen = int'(cycle - core_release_cycle);
      if (shards == 0) begin
        shards = sweep_cycles_seen >= 256 ? 4 : 8;
        vfs_per_shard = VFS / shards;
        sweep_limit = vfs_per_shard + 8;
        model.shards = shards;
        $display("bench: %0d shards, reset sweep ended %0d cycles after rst_n rose", shards, sweep_cycles_seen);
      end
      if (judging) begin
        check(sweep_cycles_seen <= sweep_limit + 1,
              $sformatf("grant_active rose %0d cycles after rst_n, more than %0d", sweep_cycles_seen, sweep_limit));
        check(sweep_cycles_seen >= vfs_per_shard,
              $sformatf("grant_active rose %0d cycles after rst_n, before a sweep could end", sweep_cycles_seen));
      end
    end
    if (judging && rst_n && core_release_cycle >= 0 && !core_ready_seen && cycle - core_release_cycle == (shards == 0 ? 264 : sweep_limit) + 2)
      fail("grant_active did not rise after the sweep");
    if (!rst_n) begin
      core_release_cycle = -1;
      core_ready_seen = 0;
    end

    if (rst_n) core_reset_touched = 0;
    core_reset_sampled <= !rst_n;
    if (!rst_n) outputs_defined <= 1;
    if (axi_rst_n) axi_reset_touched_clk = 0;
  end

  always @(posedge axi_clk) begin
    bit handshake_outputs;
    handshake_outputs = s_axi_awready | s_axi_wready | s_axi_arready | s_axi_bvalid | s_axi_rvalid;
    if (judging) begin
      check(!$isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}),
            "AXI control output unknown");
      if (!axi_rst_n || axi_reset_touched) check(!handshake_outputs, "AXI handshake output during AXI reset");
      if (core_reset_sampled_axi)
        check(!(s_axi_awready | s_axi_wready | s_axi_arready),
              $sformatf("AXI ready during core reset: awready %0b wready %0b arready %0b", s_axi_awready, s_axi_wready,
                        s_axi_arready));
      if (rst_n && !core_ready_seen && !(core_release_cycle >= 0 && cycle - core_release_cycle >= vfs_per_shard))
        check(!(s_axi_awready | s_axi_arready), "AXI address ready before the sweep ended");
    end
    // an idle slave holds its address and data readies high while the core is ready
    if (judging && axi_rst_n && rst_n && core_ready_seen && axi_transfers_open == 0 &&
        axi_cycle - axi_last_close > 2 && axi_release_cycle >= 0 && axi_cycle - axi_release_cycle > AXI_RESET_MIN &&
        cycle - core_ready_cycle > 4 && !idle_ready_reported) begin
      if (!(s_axi_awready && s_axi_wready && s_axi_arready)) begin
        fail($sformatf("idle AXI slave with the core ready: awready %0b wready %0b arready %0b",
                       s_axi_awready, s_axi_wready, s_axi_arready));
        idle_ready_reported = 1;
      end
    end
    if (axi_rst_n) axi_reset_touched = 0;
    core_reset_sampled_axi = !rst_n;
    if (!axi_rst_n) axi_release_cycle = -1;
    else if (axi_release_cycle < 0) axi_release_cycle = axi_cycle;
  end

  // AXI master
  longint axi_latency_max = 0;
  int axi_transfers_open = 0;
  longint axi_last_close = 0;
  bit idle_ready_reported = 0;
  bit axi_check_latency = 1;

  task automatic axi_write(input int address, input int data, input int strobes, output int response,
                           output bit aborted, input int w_delay = 0);
    axi_transfers_open++;
    axi_write_body(address, data, strobes, response, aborted, w_delay);
    axi_transfers_open--;
    axi_last_close = axi_cycle;
  endtask

  // AXI inputs change only while axi_clk is low, away from the edges at which the slave samples them
  task automatic axi_low_phase();
    if (axi_clk) @(negedge axi_clk);
  endtask

  task automatic axi_write_body(input int address, input int data, input int strobes, output int response,
                                output bit aborted, input int w_delay);
    bit address_done;
    bit data_done;
    bit response_done;
    longint held_cycle;
    int waited;
    int resets_at_start;

    aborted = 0;
    response = -1;
    address_done = 0;
    data_done = 0;
    response_done = 0;
    held_cycle = -1;
    waited = 0;
    axi_low_phase();
    resets_at_start = axi_reset_count;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = 16'(address);
    s_axi_wdata = data;
    s_axi_wstrb = 4'(strobes);
    s_axi_bready = 1'b1;
    s_axi_wvalid = w_delay == 0;
    forever begin
      @(posedge axi_clk);
      waited++;
      if (!axi_rst_n || axi_reset_count != resets_at_start) begin
        aborted = 1;
        break;
      end
      if (s_axi_awvalid && s_axi_awready) begin
        address_done = 1;
        last_aw_cycle = cycle;
      end
      if (s_axi_wvalid && s_axi_wready) data_done = 1;
      if (s_axi_bvalid && s_axi_bready) begin
        check(address_done && data_done, "write response before address and data");
        response = s_axi_bresp;
        response_done = 1;
        if (held_cycle >= 0 && axi_check_latency && core_ready_seen) begin
          if (axi_cycle - held_cycle > axi_latency_max) axi_latency_max = axi_cycle - held_cycle;
          check(axi_cycle - held_cycle <= AXI_RESPONSE_LIMIT,
                $sformatf("write response %0d axi cycles after the access was held", axi_cycle - held_cycle));
        end
        break;
      end
      if (address_done && data_done && held_cycle < 0) held_cycle = axi_cycle;
      if (!core_ready_seen || !rst_n) held_cycle = -1;
      if (waited > 2000) begin
        fail($sformatf("AXI write to 0x%04x never completed", address));
        aborted = 1;
        break;
      end
      @(negedge axi_clk);
      if (address_done) s_axi_awvalid = 1'b0;
      if (data_done) s_axi_wvalid = 1'b0;
      else if (waited >= w_delay) s_axi_wvalid = 1'b1;
    end
    @(negedge axi_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input int address, output int data, output int response, output bit aborted);
    axi_transfers_open++;
    axi_read_body(address, data, response, aborted);
    axi_transfers_open--;
    axi_last_close = axi_cycle;
  endtask

  task automatic axi_read_body(input int address, output int data, output int response, output bit aborted);
    bit address_done;
    longint held_cycle;
    int waited;
    int resets_at_start;

    aborted = 0;
    response = -1;
    data = 0;
    address_done = 0;
    held_cycle = -1;
    waited = 0;
    axi_low_phase();
    resets_at_start = axi_reset_count;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = 16'(address);
    s_axi_rready = 1'b1;
    forever begin
      @(posedge axi_clk);
      waited++;
      if (!axi_rst_n || axi_reset_count != resets_at_start) begin
        aborted = 1;
        break;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        address_done = 1;
        held_cycle = axi_cycle;
        last_ar_axi_cycle = axi_cycle;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        check(address_done, "read response before its address");
        data = s_axi_rdata;
        response = s_axi_rresp;
        if (response == SLVERR) check(data == 0, "read data not 0 with SLVERR");
        if (held_cycle >= 0 && axi_check_latency && core_ready_seen) begin
          if (axi_cycle - held_cycle > axi_latency_max) axi_latency_max = axi_cycle - held_cycle;
          check(axi_cycle - held_cycle <= AXI_RESPONSE_LIMIT,
                $sformatf("read response %0d axi cycles after the access was held", axi_cycle - held_cycle));
        end
        break;
      end
      if (!core_ready_seen || !rst_n) held_cycle = -1;
      if (waited > 2000) begin
        fail($sformatf("AXI read of 0x%04x never completed", address));
        aborted = 1;
        break;
      end
      @(negedge axi_clk);
      if (address_done) s_axi_arvalid = 1'b0;
    end
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // register access that must succeed
  task automatic write_register(input int address, input int data, input int strobes = 'hF);
    int response;
    bit aborted;
    axi_write(address, data, strobes, response, aborted);
    check(!aborted && response == OKAY, $sformatf("write to 0x%04x gave response %0d", address, response));
  endtask

  task automatic read_register(input int address, output int data);
    int response;
    bit aborted;
    axi_read(address, data, response, aborted);
    check(!aborted && response == OKAY, $sformatf("read of 0x%04x gave response %0d", address, response));
  endtask

  task automatic expect_register(input int address, input int expected, input int mask, input string what);
    int data;
    read_register(address, data);
    check((data & mask) == (expected & mask),
          $sformatf("%s: register 0x%04x reads 0x%08x, expected 0x%08x", what, address, data & mask, expected & mask));
  endtask

  function automatic int memory_address(int memory, int vf, int half);
    return 'h8000 + memory * 'h2000 + vf * 8 + half * 4;
  endfunction

  task automatic read_word(input int memory, input int vf, output logic [63:0] word);
    int low;
    int high;
    read_register(memory_address(memory, vf, 0), low);
    read_register(memory_address(memory, vf, 1), high);
    word = {32'(high), 32'(low)};
  endtask

  task automatic set_config(input int vf, input int field, input int value);
    int shift;
    shift = (field % 2) * 16;
    write_register(memory_address(MEM_CONFIG, vf, field / 2), (value & 'hFFFF) << shift, (field % 2) ? 'hC : 'h3);
    model.configure(vf, field, value);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // reset sequences, applied between clock edges
  task automatic core_reset_pulse(input int length = CORE_RESET_MIN);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic axi_reset_pulse(input int length = AXI_RESET_MIN);
    @(negedge axi_clk);
    axi_rst_n = 1'b0;
    repeat (length) @(negedge axi_clk);
    axi_rst_n = 1'b1;
  endtask

  task automatic wait_core_ready();
    int waited;
    waited = 0;
    while (!(rst_n && core_ready_seen)) begin
      @(posedge clk);
      waited++;
      if (waited > 1200) begin
        fail("core did not become ready");
        return;
      end
    end
  endtask

  function automatic void dma_reset_state();
    dma_entries = QUEUE_DEPTH;
    dma_hold = 0;
    dma_drain = 1;
    dma_drain_every = 1;
    dma_force_return = 0;
    dma_budget = 0;
  endfunction

  // both resets, then a fresh model and an idle bench
  task automatic full_reset();
    for (int h = 0; h < 4; h++) host_queue[h].delete();
    tick_enable = 0;
    tick_exact = 0;
    dma_reset_state();
    @(negedge clk);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (CORE_RESET_MIN + 2) @(negedge clk);
    wait_drained_dma();
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_core_ready();
    model.reset(ticks);
    over_return_expected = 0;
    for (int s = 0; s < MAX_SHARDS; s++) begin
      last_grant_cycle_of_shard[s] = -10;
      grants_per_shard[s] = 0;
    end
    foreach (last_grant_of_vf[v]) last_grant_of_vf[v] = -100;
    wait_cycles(4);
  endtask

  task automatic wait_drained_dma();
    int waited;
    waited = 0;
    while (dma_occupancy > 0 && waited < 100) begin
      @(negedge clk);
      waited++;
    end
  endtask

  // waits until every accepted byte has been granted
  task automatic drain(input int limit, input string what);
    int waited;
    longint left;
    waited = 0;
    forever begin
      @(posedge clk);
      waited++;
      if (hosts_idle()) begin
        left = 0;
        for (int v = 0; v < VFS; v++) left += model.vf[v].backlog();
        if (left == 0) break;
      end
      if (waited > limit) begin
        for (int v = 0; v < VFS; v++) begin
          if (model.vf[v].backlog() != 0) begin
            fail($sformatf("%s: VF %0d keeps %0d bytes after %0d cycles", what, v, model.vf[v].backlog(), limit));
            break;
          end
        end
        break;
      end
    end
    wait_cycles(8);
  endtask

  // liveness: a backlogged VF is granted within a bound while credits flow
  int liveness_bound = 0;

  always @(posedge clk) begin
    if (judging && liveness_bound > 0 && !dma_hold && (cycle % 32) == 0) begin
      for (int v = 0; v < VFS; v++) begin
        if (model.vf[v].backlog() > 0 && model.vf[v].pending_since >= 0 &&
            cycle - model.vf[v].pending_since > liveness_bound) begin
          fail($sformatf("VF %0d backlogged and not granted for %0d cycles", v, cycle - model.vf[v].pending_since));
          model.vf[v].pending_since = cycle;
        end
      end
    end
  end

  function automatic void restart_waits();
    for (int v = 0; v < VFS; v++) if (model.vf[v].pending_since >= 0) model.vf[v].pending_since = cycle;
  endfunction

  // same-shard order: a key that has been in its heap for the specified bound goes before any worse key
  int order_slack = KEY_TO_HEAP_LIMIT + 8;

  always @(posedge clk) begin
    if (judging && grant_valid && model.order_error != "") begin
      fail(model.order_error);
      model.order_error = "";
    end
  end

  // tags compared across the wrap: two keys of a class that are live together lie within 2^14 of each other
  always @(posedge clk) begin
    if (judging && grant_valid && model.drift_error != "") begin
      fail(model.drift_error);
      model.drift_error = "";
    end
  end

  // cases

  function automatic longint ticks_now();
    return ticks - ticks_at_case;
  endfunction

  // shard indices above the shard count fold onto the existing shards
  function automatic int vf_of(int shard, int local_index);
    return local_index * shards + shard % shards;
  endfunction

  function automatic longint total_backlog();
    longint sum;
    sum = 0;
    for (int v = 0; v < VFS; v++) sum += model.vf[v].backlog();
    return sum;
  endfunction

  task automatic wait_accepted(input int limit = 2000);
    int waited;
    waited = 0;
    while (!hosts_idle() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(hosts_idle(), "doorbells not accepted in time");
  endtask

  // quiet checks of the counters that software sees
  task automatic check_counters(input string what);
    expect_register(ADDR_GRANTS, int'(grants_since_reset), 'hFFFFFFFF, {what, " GRANTS"});
    expect_register(ADDR_CREDITS, credit_expected, 'hFF, {what, " CREDITS"});
    expect_register(ADDR_STATUS, 3, 3, {what, " STATUS"});
  endtask

  // the register is sampled between the address handshake and the data, and judged once those picks are seen
  task automatic check_vtime(input string what);
    int data;
    longint first;
    string message;
    first = cycle;
    read_register(ADDR_VTIME, data);
    wait_cycles(GRANT_LATENCY + 2);
    message = model.vtime_read(data, first, cycle - GRANT_LATENCY - 2);
    check(message == "", $sformatf("%s: %s", what, message));
  endtask

  task automatic check_state_word(input int vf, input string what);
    logic [63:0] word;
    vf_state s;
    s = model.vf[vf];
    read_word(MEM_STATE, vf, word);
    check(word[22:0] == 23'(s.backlog()),
          $sformatf("%s: VF %0d backlog %0d, model %0d", what, vf, word[22:0], s.backlog()));
    begin
      longint projected;
      longint projected_high;
      projected = s.token_low + (model.meter_at(cycle) > s.meter_high ? model.meter_at(cycle) - s.meter_high : 0) * s.rate;
      projected_high = s.token_high + (model.meter_at(cycle) - s.meter_low) * s.rate;
      if (projected > s.burst) projected = s.burst;
      if (projected_high > s.burst) projected_high = s.burst;
      if (projected == projected_high &&
          ((s.meter_low == s.meter_high && model.meter_at(cycle) == s.meter_high) || meter_settled()))
        check(word[38:23] == 16'(projected) ||
              (s.promotion_possible() && word[38:23] < 16'(projected) && word[38:23] >= 16'(projected - GRANT_MAX)),
              $sformatf("%s: VF %0d tokens %0d, model %0d", what, vf, word[38:23], projected));
    end
    if (meter_settled())
      check(word[63:54] == 10'(ticks - ticks_at_release),
            $sformatf("%s: VF %0d last meter time %0d, meter %0d", what, vf, word[63:54], 10'(ticks - ticks_at_release)));
    if (s.tag_known && s.ever_keyed)
      check(word[53:39] == 15'(s.finish_tag),
            $sformatf("%s: VF %0d finish tag %0d, model %0d", what, vf, word[53:39], s.finish_tag));
  endtask

  task automatic workload_traffic(input int cycles, input int percent);
    repeat (cycles) begin
      @(posedge clk);
      for (int h = 0; h < 4; h++) begin
        if (host_queue[h].size() < 2 && $urandom_range(99) < percent) begin
          int shard;
          int bytes;
          int choice;
          shard = $urandom_range(shards - 1);
          choice = $urandom_range(9);
          if (choice < 5) bytes = $urandom_range(512, 1);
          else if (choice < 8) bytes = $urandom_range(4096, 513);
          else bytes = $urandom_range(12000, 4097);
          post(h, vf_of(shard, 4 * $urandom_range(31) + h), bytes);
        end
      end
    end
  endtask

  task automatic case_workload();
    longint window_start;
    longint window_grants;
    int figure;

    for (int k = 0; k < 16; k++) begin
      set_config(vf_of(k % shards, 4 * k + 1), 0, 1024);
      set_config(vf_of(k % shards, 4 * k + 1), 1, 600);
      set_config(vf_of(k % shards, 4 * k + 1), 2, 8192);
    end
    tick_interval = 6;
    tick_enable = 1;
    liveness_bound = 30000;

    workload_traffic(300, 100);
    window_start = grants_seen;
    workload_traffic(2000, 22);
    window_grants = grants_seen - window_start;
    figure = int'(window_grants * 1000 / 2000);
    $display("FIGURE grants_per_kcycle %0d", figure);
    check(figure >= 1000, $sformatf("%0d grants per 1000 cycles with backlog in every shard", figure));
    tick_enable = 0;
    drain(20000, "workload");
    check_counters("after the workload");
    expect_register(ADDR_ERROR, 0, 3, "after the workload ERROR");
    liveness_bound = 0;
  endtask

  task automatic case_one_shard();
    longint window_start;
    longint window_grants;
    int figure;

    liveness_bound = 20000;
    for (int k = 0; k < 64; k++) post(k % 4, vf_of(2, k), 73728);
    wait_cycles(100);
    window_start = grants_seen;
    wait_cycles(2000);
    window_grants = grants_seen - window_start;
    figure = int'(window_grants * 1000 / 2000);
    $display("FIGURE one_shard_grants_per_kcycle %0d", figure);
    check(figure >= 500, $sformatf("%0d grants per 1000 cycles from one shard", figure));
    for (int s = 0; s < shards; s++) if (s != 2) check(grants_per_shard[s] == 0, "grant from an idle shard");
    drain(6000, "one shard");
    check_counters("after one shard");
    liveness_bound = 0;
  endtask

  task automatic case_idle_latency();
    int worst;
    int latency;
    int vf;
    longint accepted_at;
    longint previous;
    int waited;

    worst = 0;
    for (int trial = 0; trial < 8; trial++) begin
      vf = (trial * 37 + 5) % VFS;
      wait_cycles(30);
      previous = doorbells_accepted;
      post(trial % 4, vf, 64 + trial * 500);
      waited = 0;
      while (doorbells_accepted == previous && waited < 400) begin
        @(posedge clk);
        waited++;
      end
      accepted_at = host_accept_cycle[trial % 4];
      waited = 0;
      while (!(last_grant_cycle > accepted_at && last_grant_vf == vf) && waited < 100) begin
        @(posedge clk);
        waited++;
      end
      if (last_grant_cycle > accepted_at && last_grant_vf == vf) begin
        latency = int'(last_grant_cycle - accepted_at);
        if (latency > worst) worst = latency;
      end else begin
        latency = 1000;
        worst = 1000;
      end
      check(latency <= IDLE_LATENCY_LIMIT,
            $sformatf("doorbell to VF %0d on host %0d granted after %0d cycles", vf, trial % 4, latency));
    end
    $display("FIGURE idle_latency_cycles %0d", worst);
    drain(200, "idle latency");
    check_counters("after idle latency");
  endtask

  // doorbells accepted per 1,000 cycles over the next count acceptances
  task automatic accept_rate(input int count, output int rate);
    longint start_count;
    longint first_at;
    start_count = doorbells_accepted;
    while (doorbells_accepted == start_count) @(posedge clk);
    first_at = cycle;
    while (doorbells_accepted < start_count + count && cycle - first_at < 20000) @(posedge clk);
    rate = int'((doorbells_accepted - start_count - 1) * 1000 / (cycle - first_at + 1));
  endtask

  task automatic case_insert_burst();
    int rate;

    liveness_bound = 4000;

    // four hosts, VFs 0, 8, 16 and 24 of shard 0, one per cycle
    for (int h = 0; h < 4; h++) begin
      post(h, vf_of(0, h), 100 + h);
      wait_cycles(1);
    end
    drain(400, "staggered burst");

    // the same VFs in one cycle
    for (int h = 0; h < 4; h++) post(h, vf_of(0, h), 4096 + h);
    drain(400, "burst in one cycle");

    // sixteen VFs of shard 3 in four cycles, no credit to drain the heap
    dma_hold = 1;
    for (int k = 0; k < 16; k++) post(k % 4, vf_of(3, k), 200 + 7 * k);
    wait_accepted();
    wait_cycles(64);
    dma_hold = 0;
    restart_waits();
    drain(600, "sixteen VFs with credits held");

    // every VF of shard 5 at the rate of the hosts, credits held
    dma_hold = 1;
    for (int k = 0; k < vfs_per_shard; k++) post(k % 4, vf_of(5, k), 64 + ((k * 53) % 4000));
    accept_rate(vfs_per_shard, rate);
    $display("FIGURE newly_keyed_doorbells_per_kcycle_held %0d", rate);
    check(rate >= DOORBELL_RATE_MIN, $sformatf("%0d doorbells per 1000 cycles into a filling shard", rate));
    wait_accepted(4000);
    wait_cycles(200);
    dma_hold = 0;
    restart_waits();
    drain(2000, "a full shard with credits held");

    // every VF of shard 6 while its own grants flow
    for (int k = 0; k < 4; k++) post(k, vf_of(6, 4 * k + 1), 200000);
    wait_accepted();
    wait_cycles(40);
    for (int k = 0; k < vfs_per_shard; k++) if (k % 4 != 1 || k >= 16) post(k % 4, vf_of(6, k), 64 + ((k * 29) % 4000));
    accept_rate(vfs_per_shard - 4, rate);
    $display("FIGURE newly_keyed_doorbells_per_kcycle_granting %0d", rate);
    check(rate >= DOORBELL_RATE_MIN, $sformatf("%0d doorbells per 1000 cycles into a shard picked every other cycle", rate));
    drain(8000, "a full shard with grants flowing");

    // every VF of shard 7 with ten grants of backlog each, re-keyed as they are granted. Newcomers that find the
    // excess queue at its first-key limit are owed until VFs of the shard leave, so a VF can wait for most of the
    // shard's grants plus a scrub walk
    liveness_bound = 2 * 10 * vfs_per_shard + WALK_CYCLES;
    for (int k = 0; k < vfs_per_shard; k++) post(k % 4, vf_of(7, k), 40000);
    accept_rate(vfs_per_shard, rate);
    $display("FIGURE newly_keyed_doorbells_per_kcycle_rekeying %0d", rate);
    check(rate >= DOORBELL_RATE_MIN, $sformatf("%0d doorbells per 1000 cycles into a shard re-keyed while granted", rate));
    drain(12000, "a full shard re-keyed while granted");
    check_counters("after the bursts");
    liveness_bound = 0;
  endtask

  // a core reset after which the DMA engine holds its credits
  task automatic reset_with_credits_held();
    for (int h = 0; h < 4; h++) host_queue[h].delete();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (CORE_RESET_MIN) @(negedge clk);
    dma_reset_state();
    dma_hold = 1;
    rst_n = 1'b1;
    wait_core_ready();
    wait_cycles(4);
  endtask

  function automatic int position_in_order(int vf, int from);
    for (int i = from; i < grant_order.size(); i++) if (grant_order[i] == vf) return i;
    return -1;
  endfunction

  task automatic case_vtime_classes();
    int excess_first;
    int excess_second;
    int start;
    int position_first;
    int position_second;
    logic [63:0] word;

    excess_first = vf_of(3, 0);
    excess_second = vf_of(3, 9);
    for (int k = 1; k <= 8; k++) begin
      set_config(vf_of(3, k), 0, 8192);
      set_config(vf_of(3, k), 1, 65535);
      set_config(vf_of(3, k), 2, 65535);
    end
    tick_interval = 4;
    tick_enable = 1;
    wait_cycles(20);
    start = grant_order.size();

    // in-profile traffic in the shard, an excess VF keyed early and one keyed late
    for (int k = 1; k <= 8; k++) post(k % 4, vf_of(3, k), 90 * 4096);
    while (grants_since_reset < 16) @(posedge clk);
    post(0, excess_first, 2048);
    while (grants_since_reset < 160) @(posedge clk);
    post(1, excess_second, 4096);
    drain(4000, "vtime classes");
    tick_enable = 0;

    position_first = position_in_order(excess_first, start);
    position_second = position_in_order(excess_second, start);
    check(position_first >= 0 && position_second >= 0 && position_first < position_second,
          $sformatf("excess VF keyed first granted at %0d, later one at %0d", position_first, position_second));
    check(!model.vf[excess_first].tag_known || model.vf[excess_first].finish_tag == 16, "model: first excess tag");
    check(!model.vf[excess_second].tag_known || model.vf[excess_second].finish_tag == 32, "model: second excess tag");
    check_vtime("vtime classes");
    check_state_word(excess_first, "vtime classes");
    check_state_word(excess_second, "vtime classes");
    read_word(MEM_USAGE, excess_second, word);
    check(word[54] == 0 && word[53] == 0 && word[52:40] == 4096,
          $sformatf("usage word of the late excess VF 0x%016x", word));
    for (int k = 1; k <= 8; k++) begin
      read_word(MEM_USAGE, vf_of(3, k), word);
      check(word[53] == 1 && word[54] == 0, $sformatf("usage word of in-profile VF %0d 0x%016x", vf_of(3, k), word));
    end
    check_counters("after vtime classes");
  endtask

  task automatic case_long_wait();
    int vf;
    int data;
    logic [63:0] word;

    vf = vf_of(1, 1);
    set_config(vf, 1, 8);
    set_config(vf, 2, 60000);

    // sixteen grants fill the queue, which then stops draining
    dma_drain = 0;
    for (int k = 0; k < 16; k++) post(k % 4, vf_of(4, k), 100);
    drain(400, "queue fill");
    post(0, vf, 8191);
    wait_accepted();
    wait_cycles(40);

    // more than 1,024 ticks at the fastest rate while the key waits
    tick_interval = 4;
    tick_enable = 1;
    while (ticks_now() < 1100) @(posedge clk);
    tick_enable = 0;
    wait_cycles(16 * vfs_per_shard + 100);
    expect_register(ADDR_METER_TIME, int'(ticks_now() % 1024), 'h3FF, "meter time after the wait");
    read_word(MEM_STATE, vf, word);
    check(word[38:23] == 16'(ticks_now() * 8 > 60000 ? 60000 : ticks_now() * 8),
          $sformatf("tokens %0d after %0d ticks at rate 8", word[38:23], ticks_now()));
    check(word[63:54] == 10'(ticks_now() % 1024), $sformatf("last meter time %0d", word[63:54]));

    // the waiting key was excess and, with less than two grant lengths of backlog, not promoted; the next one is in
    // profile
    dma_drain = 1;
    drain(400, "long wait");
    check(model.vf[vf].class_known && model.vf[vf].key_inprof,
          $sformatf("model: second key in profile (tokens %0d to %0d at meter %0d to %0d)", model.vf[vf].token_low,
                    model.vf[vf].token_high, model.vf[vf].meter_low, model.vf[vf].meter_high));
    check_state_word(vf, "long wait");
    read_word(MEM_USAGE, vf, word);
    check(word[53] == 1, "usage class of the key after the wait");
    check_counters("after the long wait");
  endtask

  task automatic case_credit_reset();
    longint previous;
    int data;

    // every credit outstanding at a core reset
    dma_drain = 0;
    for (int k = 0; k < 24; k++) post(k % 4, vf_of(k % shards, k / shards), 300);
    wait_accepted();
    wait_cycles(60);
    check(dma_occupancy == QUEUE_DEPTH, $sformatf("%0d grants against 16 credits", dma_occupancy));
    expect_register(ADDR_CREDITS, 0, 'hFF, "every credit spent");

    // returns while grant_active is low are ignored
    fork
      core_reset_pulse(CORE_RESET_MIN);
      begin
        @(negedge clk);
        dma_force_return = 1;
      end
    join
    wait_cycles(vfs_per_shard - 30);
    dma_force_return = 0;
    wait_core_ready();
    wait_cycles(8);
    expect_register(ADDR_CREDITS, 0, 'hFF, "credits after a core reset with every credit outstanding");
    for (int k = 0; k < 24; k++) post(k % 4, vf_of(k % shards, k / shards), 500);
    wait_accepted();
    previous = grants_seen;
    wait_cycles(60);
    check(grants_seen == previous, "grant without a credit after the core reset");
    dma_drain = 1;
    drain(600, "after the credit reset");
    check_counters("after the credit reset");

    // a return in the first cycles of grant_active counts, one before does not
    fork
      core_reset_pulse(CORE_RESET_MIN);
      begin
        @(negedge clk);
        dma_hold = 1;
        dma_force_return = 1;
      end
    join
    wait_core_ready();
    wait_cycles(10);
    dma_force_return = 0;
    wait_cycles(4);
    expect_register(ADDR_CREDITS, credit_expected, 'hFF, "credits counted from the rise of grant_active");

    // over-return saturates and flags
    dma_force_return = 1;
    wait_cycles(300);
    dma_force_return = 0;
    wait_cycles(4);
    expect_register(ADDR_CREDITS, 255, 'hFF, "credits after over-return");
    expect_register(ADDR_ERROR, 1, 3, "ERROR after over-return");
    write_register(ADDR_ERROR, 1);
    expect_register(ADDR_ERROR, 0, 3, "ERROR after clearing");
    check(over_return_expected, "bench saw no over-return");
    over_return_expected = 0;
  endtask

  task automatic case_credit_starve();
    longint previous;

    reset_with_credits_held();
    for (int s = 0; s < 4; s++) for (int k = 0; k < 3; k++) post((s + k) % 4, vf_of(s, k), 1000 + 100 * s + k);
    wait_accepted();
    wait_cycles(40);
    check(grants_since_reset == 0, "grant with no credit");
    expect_register(ADDR_CREDITS, 0, 'hFF, "no credit returned");

    // one credit at a time
    for (int round = 0; round < 5; round++) begin
      previous = grants_seen;
      dma_budget = 1;
      wait_cycles(40);
      check(grants_seen == previous + 1, $sformatf("%0d grants for one credit", grants_seen - previous));
      expect_register(ADDR_CREDITS, 0, 'hFF, "the one credit spent");
    end

    // three credits
    previous = grants_seen;
    dma_budget = 3;
    wait_cycles(40);
    check(grants_seen == previous + 3, $sformatf("%0d grants for three credits", grants_seen - previous));
    dma_hold = 0;
    drain(400, "credit starvation");
    check_counters("after credit starvation");
    case_select_order();
  endtask

  // keys of one grant each, all in their heaps before any credit flows
  task automatic key_single_grants(input int vfs [$], input int inverses [$], input bit inprof [$]);
    longint ticks_before;
    reset_with_credits_held();
    foreach (vfs[i]) begin
      set_config(vfs[i], inprof[i] ? 0 : 3, inverses[i]);
      if (inprof[i]) begin
        set_config(vfs[i], 1, 65535);
        set_config(vfs[i], 2, 65535);
      end
    end
    tick_interval = 6;
    ticks_before = ticks;
    tick_enable = 1;
    while (ticks < ticks_before + 2) @(posedge clk);
    tick_enable = 0;
    wait_cycles(20);
    foreach (vfs[i]) post(i % 4, vfs[i], 4096);
    wait_accepted();

    // owed keys of the burst included, which a scrub makes within a walk
    wait_cycles(WALK_CYCLES + KEY_TO_HEAP_LIMIT + 40);
  endtask

  task automatic case_select_order();
    int vfs [$];
    int inverses [$];
    bit inprof [$];
    int start;
    int a;
    int b;

    // one credit at a time: grants follow the heap order over all shards
    for (int i = 0; i < 32; i++) begin
      vfs.push_back(vf_of(i % 4, 3 + i / 4));
      inverses.push_back(256 + 64 * ((i * 7) % 16) + 8 * i);
      inprof.push_back(i % 3 != 2);
    end
    key_single_grants(vfs, inverses, inprof);
    start = grant_order.size();
    for (int round = 0; round < vfs.size(); round++) begin
      dma_budget = 1;
      wait_cycles(30);
    end
    check(grant_order.size() - start == vfs.size(),
          $sformatf("%0d grants for %0d keys", grant_order.size() - start, vfs.size()));
    for (int i = start + 1; i < grant_order.size(); i++) begin
      a = grant_order[i - 1];
      b = grant_order[i];
      check(model.vf[a].tag_known && model.vf[b].tag_known, "model: key tags unknown");
      check(!key_before(model.vf[b].key_inprof, model.vf[b].finish_tag, model.vf[a].key_inprof, model.vf[a].finish_tag),
            $sformatf("VF %0d (class %0d tag %0d) granted before VF %0d (class %0d tag %0d) with single credits", a,
                      model.vf[a].key_inprof, model.vf[a].finish_tag, b, model.vf[b].key_inprof, model.vf[b].finish_tag));
    end
    check_vtime("single credits");
    check_counters("after single credits");

    // one deep shard of excess keys, one credit at a time
    vfs.delete();
    inverses.delete();
    inprof.delete();
    for (int k = 0; k < 40; k++) begin
      vfs.push_back(vf_of(2, 3 + (k * 11) % 40));
      inverses.push_back(256 + 24 * ((k * 17) % 40) + k);
      inprof.push_back(0);
    end
    key_single_grants(vfs, inverses, inprof);
    start = grant_order.size();
    for (int round = 0; round < vfs.size(); round++) begin
      dma_budget = 1;
      wait_cycles(24);
    end
    check(grant_order.size() - start == vfs.size(),
          $sformatf("%0d grants for %0d keys in one shard", grant_order.size() - start, vfs.size()));
    for (int i = start + 1; i < grant_order.size(); i++) begin
      a = grant_order[i - 1];
      b = grant_order[i];
      check(!key_before(model.vf[b].key_inprof, model.vf[b].finish_tag, model.vf[a].key_inprof, model.vf[a].finish_tag),
            $sformatf("VF %0d (tag %0d) granted before VF %0d (tag %0d) from one shard", a, model.vf[a].finish_tag, b,
                      model.vf[b].finish_tag));
    end

    // credits flowing: shard 1 ends its two picks early while shard 0 still picks older tags
    vfs.delete();
    inverses.delete();
    inprof.delete();
    for (int k = 0; k < 8; k++) begin
      vfs.push_back(vf_of(0, 3 + k));
      inverses.push_back(256 + 64 * k);
      inprof.push_back(1);
    end
    vfs.push_back(vf_of(1, 3));
    inverses.push_back(288);
    inprof.push_back(1);
    vfs.push_back(vf_of(1, 4));
    inverses.push_back(8000);
    inprof.push_back(1);
    key_single_grants(vfs, inverses, inprof);
    dma_hold = 0;
    drain(400, "picks out of tag order");
    check(model.vtime_known[1] && model.vtime[1] == 1000, $sformatf("model: in-profile virtual time %0d", model.vtime[1]));
    check_vtime("picks out of tag order");
    check_counters("after select order");
  endtask

  // keys of one class and one finish tag in one shard and across shards, posted from the highest VF down:
  // single credits grant them by class, then in the order of the global VF index
  task automatic case_tied_tags();
    int locals [4][$];
    int vfs [$];
    int inverses [$];
    bit inprof [$];
    int expected_inprof [$];
    int expected_excess [$];
    int expected [$];
    int start;
    int a;
    int b;
    int ties;

    // in profile: five VFs in shard 1, three in shard 0, one each in shards 2 and 3 on local indices that
    // shard 1 holds as well; excess: shards 0, 2 and 3
    locals[0] = '{17, 5, 22};
    locals[1] = '{9, 4, 17, 30, 6};
    locals[2] = '{4};
    locals[3] = '{9};
    for (int s = 0; s < 4; s++)
      for (int k = 0; k < locals[s].size(); k++) expected_inprof.push_back(vf_of(s, locals[s][k]));
    locals[0] = '{3};
    locals[1].delete();
    locals[2] = '{12, 3, 25};
    locals[3] = '{12, 40};
    for (int s = 0; s < 4; s++)
      for (int k = 0; k < locals[s].size(); k++) expected_excess.push_back(vf_of(s, locals[s][k]));
    expected_inprof.sort();
    expected_excess.sort();

    // posted from the highest index down, so that the heaps and the selector see the ties in reverse
    foreach (expected_inprof[i]) begin
      vfs.push_front(expected_inprof[i]);
      inprof.push_front(1);
    end
    foreach (expected_excess[i]) begin
      vfs.push_front(expected_excess[i]);
      inprof.push_front(0);
    end
    foreach (vfs[i]) inverses.push_back(1000);
    expected = {expected_inprof, expected_excess};

    key_single_grants(vfs, inverses, inprof);
    start = grant_order.size();
    for (int round = 0; round < vfs.size(); round++) begin
      dma_budget = 1;
      wait_cycles(30);
    end
    check(grant_order.size() - start == vfs.size(),
          $sformatf("%0d grants for %0d tied keys", grant_order.size() - start, vfs.size()));

    ties = 0;
    for (int i = start + 1; i < grant_order.size(); i++) begin
      a = grant_order[i - 1];
      b = grant_order[i];
      check(model.vf[a].tag_known && model.vf[b].tag_known, "model: key tags unknown");
      if (model.vf[a].key_inprof == model.vf[b].key_inprof && model.vf[a].finish_tag == model.vf[b].finish_tag) ties++;
      check(!key_index_before(model.vf[b].key_inprof, model.vf[b].finish_tag, b,
                              model.vf[a].key_inprof, model.vf[a].finish_tag, a),
            $sformatf("VF %0d (class %0d tag %0d) granted before VF %0d (class %0d tag %0d)", a,
                      model.vf[a].key_inprof, model.vf[a].finish_tag, b, model.vf[b].key_inprof, model.vf[b].finish_tag));
    end
    check(ties == vfs.size() - 2, $sformatf("%0d tied neighbours in the grant order, expected %0d", ties, vfs.size() - 2));
    for (int i = 0; i < expected.size() && start + i < grant_order.size(); i++) begin
      if (grant_order[start + i] != expected[i]) begin
        fail($sformatf("grant %0d of the tied keys went to VF %0d, expected VF %0d", i, grant_order[start + i], expected[i]));
        break;
      end
    end
    check_vtime("tied tags");
    check_counters("after tied tags");
  endtask

  task automatic case_len_fixed();
    int vf;
    logic [63:0] word;
    longint previous;

    // 64 bytes keyed in profile, then 4,000 bytes behind it
    reset_with_credits_held();
    vf = vf_of(4, 1);
    set_config(vf, 0, 1000);
    set_config(vf, 1, 256);
    set_config(vf, 2, 256);
    tick_interval = 8;
    tick_enable = 1;
    while (ticks_now() < 2) @(posedge clk);
    tick_enable = 0;
    wait_cycles(20);
    dma_budget = 0;
    post(0, vf, 64);
    wait_accepted();
    wait_cycles(20);
    post(1, vf, 4000);
    wait_accepted();
    wait_cycles(20);
    read_word(MEM_USAGE, vf, word);
    check(word[52:40] == 64 && word[53] == 1 && word[54] == 1, $sformatf("usage word after the two doorbells 0x%016x", word));
    dma_hold = 0;
    drain(400, "small then large");
    check_state_word(vf, "small then large");

    // the same in consecutive cycles from two hosts
    vf = vf_of(6, 2);
    post(2, vf, 64);
    wait_cycles(1);
    post(3, vf, 4000);
    drain(400, "small then large in consecutive cycles");

    // a doorbell of 0 bytes adds nothing and keys nothing
    previous = grants_seen;
    post(0, vf_of(7, 3), 0);
    wait_accepted();
    wait_cycles(40);
    check(grants_seen == previous, "grant after a doorbell of 0 bytes");
    check_counters("after fixed lengths");
  endtask

  task automatic case_inverse_range();
    int in_high;
    int in_low;
    int ex_high;
    int ex_low;
    int keyed;
    int data;
    int demand [VFS];
    bit keyed_flag [VFS];
    longint allocation [VFS];
    int passes;
    int waited;

    // software inverses at both ends, one VF at a time
    in_high = vf_of(4, 2);
    in_low = vf_of(5, 2);
    ex_high = vf_of(6, 2);
    ex_low = vf_of(7, 2);
    set_config(in_high, 0, 65535);
    set_config(in_high, 1, 65535);
    set_config(in_high, 2, 65535);
    set_config(in_low, 0, 0);
    set_config(in_low, 1, 65535);
    set_config(in_low, 2, 65535);
    set_config(ex_high, 3, 65535);
    set_config(ex_low, 3, 0);
    tick_interval = 4;
    tick_enable = 1;
    wait_cycles(20);
    post(0, in_high, 5 * 4096);
    drain(400, "in-profile inverse 65535");
    // five increments of 8,191: the floor holds the virtual time at 4,095, 8,191 and 12,287 as the tags pass those
    // bins, so the clamped starts are 0, 8,191, 8,191, 12,287 and 12,287
    check(model.vf[in_high].tag_known && model.vf[in_high].finish_tag == 20478,
          $sformatf("model: last tag %0d at inverse 65535", model.vf[in_high].finish_tag));
    check_vtime("in-profile inverse 65535");
    check_state_word(in_high, "in-profile inverse 65535");
    post(1, in_low, 64);
    drain(400, "in-profile inverse 0");
    check_vtime("in-profile inverse 0");
    check_state_word(in_low, "in-profile inverse 0");
    tick_enable = 0;
    post(2, ex_high, 3 * 4096);
    drain(400, "excess inverse 65535");
    check_vtime("excess inverse 65535");
    check_state_word(ex_high, "excess inverse 65535");
    post(3, ex_low, 4096);
    drain(400, "excess inverse 0");
    check_vtime("excess inverse 0");
    check_state_word(ex_low, "excess inverse 0");
    wait_cycles(16 * vfs_per_shard + 100);
    check_state_word(in_high, "full bucket after a scrub walk");
    check_state_word(in_low, "full bucket after a scrub walk");
    check_counters("after software inverses");

    // engine inverses at both ends: one keyed VF and a capacity of 2^24 - 1
    full_reset();
    dma_hold = 1;
    wait_cycles(4);
    keyed = vf_of(6, 5);
    for (int k = 0; k < 17; k++) post(k % 4, vf_of(1, k), 64);
    wait_accepted();
    wait_cycles(30);
    post(0, keyed, 100000);
    wait_accepted();
    wait_cycles(30);
    write_register(ADDR_CAPACITY, 'hFFFFFF);
    write_register(ADDR_WINDOW, 16384);
    write_register(ADDR_CONTROL, 1);
    waited = 0;
    data = 0;
    while (data == 0 && waited < 34) begin
      wait_cycles(500);
      read_register(ADDR_WINDOWS, data);
      waited++;
    end
    check(data >= 1, "engine run did not end within its window");
    write_register(ADDR_CONTROL, 0);
    foreach (demand[v]) begin
      demand[v] = demand_after(0, model.vf[v].window_granted);
      keyed_flag[v] = model.vf[v].backlog() > 0;
    end
    water_fill(demand, keyed_flag, 'hFFFFFF, allocation, passes);
    check(engine_inverse(allocation[keyed]) == 256, "model: engine inverse of the keyed VF");
    foreach (demand[v]) begin
      if (v == keyed || v % 61 == 0 || model.vf[v].grants > 0) begin
        read_register(memory_address(MEM_CONFIG, v, 1), data);
        check(((data >> 16) & 'hFFFF) == engine_inverse(allocation[v]),
              $sformatf("engine inverse of VF %0d is %0d, model %0d", v, (data >> 16) & 'hFFFF, engine_inverse(allocation[v])));
      end
    end
    dma_hold = 0;
    wait_cycles(200);
  endtask

  task automatic case_stale_tag();
    int idle_vf;
    int big_first;
    int big_second;
    longint accepted_at;
    longint previous;
    int waited;

    idle_vf = vf_of(2, 0);
    big_first = vf_of(2, 1);
    big_second = vf_of(2, 2);
    set_config(big_first, 3, 65535);
    set_config(big_second, 3, 65535);
    post(0, idle_vf, 4096);
    drain(200, "first key of the idle VF");
    check_state_word(idle_vf, "stored tag of the idle VF");

    // the excess virtual time runs far past the stored tag
    post(1, big_first, 1000000);
    post(2, big_second, 1000000);
    while (grants_since_reset < 1 + 8) @(posedge clk);
    for (int round = 0; round < 6; round++) begin
      wait_cycles(150);
      previous = doorbells_accepted;
      post(0, idle_vf, 64);
      while (doorbells_accepted == previous) @(posedge clk);
      accepted_at = host_accept_cycle[0];
      waited = 0;
      while (!(last_grant_vf == idle_vf && last_grant_cycle > accepted_at) && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      check(waited < 64, $sformatf("newly backlogged VF waited %0d cycles behind two busy VFs", waited));
    end
    drain(3000, "stale tag");
    check_counters("after stale tags");
  endtask

  task automatic case_back_to_back();
    int lone;
    longint start;
    longint count;
    int figure;

    // two full shards keyed with no credit, then removals back to back
    reset_with_credits_held();
    for (int k = 0; k < vfs_per_shard; k++) begin
      post(k % 4, vf_of(0, k), 64 + ((k * 37) % 32) * 128 + k);
      post((k + 1) % 4, vf_of(7, k), 64 + ((k * 11) % 32) * 128 + 3 * k);
    end
    wait_accepted(4000);
    wait_cycles(KEY_TO_HEAP_LIMIT + 40);
    dma_hold = 0;
    drain(2000, "back to back");

    // one VF alone is bounded by its own loop
    lone = vf_of(7, 9);
    for (int h = 0; h < 4; h++) post(h, lone, 1048575);
    wait_accepted();
    wait_cycles(50);
    start = model.vf[lone].grants;
    wait_cycles(1000);
    count = model.vf[lone].grants - start;
    figure = int'(count);
    $display("FIGURE lone_vf_grants_per_kcycle %0d", figure);
    check(count > 0, "lone VF not granted");
    drain(20000, "lone VF");
    check_counters("after back to back");
  endtask

  // AXI accesses racing a reset
  task automatic write_with_reset(input int address, input int value, input int offset, input bit core, input bit axi,
                                  output int response, output bit aborted);
    fork
      axi_write(address, value, 'hF, response, aborted);
      begin
        repeat (offset) @(posedge axi_clk);
        fork
          if (core) core_reset_pulse(CORE_RESET_MIN);
          if (axi) axi_reset_pulse(AXI_RESET_MIN);
        join
      end
    join
  endtask

  task automatic read_with_reset(input int address, input int offset, input bit core, input bit axi,
                                 output int data, output int response, output bit aborted);
    fork
      axi_read(address, data, response, aborted);
      begin
        repeat (offset) @(posedge axi_clk);
        fork
          if (core) core_reset_pulse(CORE_RESET_MIN);
          if (axi) axi_reset_pulse(AXI_RESET_MIN);
        join
      end
    join
  endtask

  // the first access after a reset ends, presented in the first cycle
  task automatic first_access_after_reset(input string what);
    int data;
    int response;
    bit aborted;
    longint started;
    started = axi_cycle;
    axi_read(ADDR_ID, data, response, aborted);
    check(!aborted && response == OKAY && data == ID_VALUE,
          $sformatf("%s: first read after the reset gave 0x%08x response %0d", what, data, response));
    if (core_ready_axi_cycle > started) started = core_ready_axi_cycle;
    check(last_ar_axi_cycle - started <= AXI_RESET_MIN + 4,
          $sformatf("%s: read address taken %0d axi cycles after the reset ended and the core was ready", what,
                    last_ar_axi_cycle - started));
  endtask

  task automatic axi_phases(input bit core, input bit axi, input string what);
    int response;
    bit aborted;
    int data;
    int value;
    longint reset_cycle;

    for (int k = 0; k < 12; k++) begin
      value = 'h20000 + 16 * k + (core ? 1 : 0) + (axi ? 2 : 0);
      last_aw_cycle = -1;
      reset_cycle = cycle;
      write_with_reset(ADDR_WINDOW, value, k, core, axi, response, aborted);
      if (!aborted) check(response == OKAY || (core && response == SLVERR),
                          $sformatf("%s: write at phase %0d gave response %0d", what, k, response));
      first_access_after_reset($sformatf("%s write phase %0d", what, k));
      if (core) wait_core_ready();
      read_register(ADDR_WINDOW, data);
      if (core) begin
        if (last_aw_cycle > core_ready_cycle && core_ready_cycle > reset_cycle)
          check(data == value, $sformatf("%s: write taken after the reset lost (0x%08x)", what, data));
        else
          check(data == 65536, $sformatf("%s: WINDOW 0x%08x after a core reset at write phase %0d", what, data, k));
      end else begin
        check(data == value || data == previous_window,
              $sformatf("%s: WINDOW 0x%08x after an AXI reset at write phase %0d", what, data, k));
      end
      previous_window = data;

      read_with_reset(ADDR_ID, k, core, axi, data, response, aborted);
      if (!aborted) check((response == OKAY && data == ID_VALUE) || (core && response == SLVERR && data == 0),
                          $sformatf("%s: read at phase %0d gave 0x%08x response %0d", what, k, data, response));
      first_access_after_reset($sformatf("%s read phase %0d", what, k));
      if (core) wait_core_ready();
    end
  endtask

  task automatic case_axi_resets();
    liveness_bound = 20000;
    previous_window = 65536;
    background_running++;
    fork
      begin
        workload_traffic(6000, 8);
        background_running--;
      end
    join_none
    axi_phases(0, 1, "AXI reset");
    axi_phases(1, 0, "core reset");
    axi_phases(1, 1, "both resets");
    while (background_running > 0) @(posedge clk);
    drain(4000, "AXI resets");
    check_counters("after AXI resets");
    liveness_bound = 0;
  endtask

  task automatic case_axi_under_load();
    int data;
    int expected;
    int vf;
    longint last_grants;

    for (int k = 0; k < 16; k++) set_config(vf_of(1, k), 0, 1000 + k);
    axi_latency_max = 0;
    port_wait_max = 0;
    for (int k = 0; k < 32; k++) post(k % 4, vf_of(1, k), 400000);
    background_running++;
    fork
      begin
        repeat (3000) begin
          @(posedge clk);
          for (int h = 0; h < 4; h++) if (host_queue[h].size() < 2) post(h, vf_of(1, $urandom_range(31)), 64);
        end
        background_running--;
      end
    join_none
    wait_cycles(100);
    last_grants = 0;
    for (int i = 0; i < 60; i++) begin
      vf = vf_of(1, i % 16);
      read_register(memory_address(MEM_CONFIG, vf, 0), data);
      check((data & 'hFFFF) == 1000 + i % 16, $sformatf("configuration of VF %0d reads 0x%08x under load", vf, data));
      read_register(memory_address(i % 2 ? MEM_STATE : MEM_USAGE, vf_of(1, (i * 7) % 32), i % 2), data);
      read_register(ADDR_GRANTS, data);
      check(data >= last_grants, "GRANTS went back");
      last_grants = data;
      write_register(memory_address(MEM_CONFIG, vf_of(1, 40 + i % 8), 1), i, 'h3);
      model.configure(vf_of(1, 40 + i % 8), 2, i);
    end
    $display("FIGURE axi_latency_under_load_cycles %0d", axi_latency_max);
    $display("FIGURE doorbell_port_wait_under_load_cycles %0d", port_wait_max);
    check(port_wait_max <= PORT_WAIT_LIMIT, $sformatf("a doorbell waited %0d cycles at its port for a busy shard",
                                                      port_wait_max));
    while (background_running > 0) @(posedge clk);
    drain(40000, "AXI under load");
    check_counters("after AXI under load");
  endtask

  // a write and a read held together, or the read a cycle ahead of the write, with the first response held by its
  // ready for a number of cycles; the handshake of the held response can meet the completion of the other access
  task automatic response_race(input bit read_first, input int hold, input int value);
    bit address_done;
    bit data_done;
    bit read_done;
    int writes_answered;
    int reads_answered;
    int held_rise;
    string what;

    what = $sformatf("%s, response held %0d cycles", read_first ? "read a cycle ahead of a write" :
                     "write and read together", hold);
    address_done = 0;
    data_done = 0;
    read_done = 0;
    writes_answered = 0;
    reads_answered = 0;
    held_rise = -1;
    axi_transfers_open++;
    axi_low_phase();
    s_axi_awaddr = 16'(ADDR_WINDOW);
    s_axi_wdata = value;
    s_axi_wstrb = 4'hF;
    s_axi_araddr = 16'(ADDR_ID);
    s_axi_arvalid = 1'b1;
    s_axi_awvalid = !read_first;
    s_axi_wvalid = !read_first;
    s_axi_bready = read_first;
    s_axi_rready = !read_first;

    for (int k = 0; k < 80; k++) begin
      @(posedge axi_clk);
      if (s_axi_awvalid && s_axi_awready) address_done = 1;
      if (s_axi_wvalid && s_axi_wready) data_done = 1;
      if (s_axi_arvalid && s_axi_arready) read_done = 1;
      if (s_axi_bvalid && s_axi_bready) begin
        writes_answered++;
        check(s_axi_bresp == OKAY, $sformatf("%s: write response %0d", what, s_axi_bresp));
      end
      if (s_axi_rvalid && s_axi_rready) begin
        reads_answered++;
        check(s_axi_rresp == OKAY && s_axi_rdata == ID_VALUE,
              $sformatf("%s: read gave 0x%08x response %0d", what, s_axi_rdata, s_axi_rresp));
      end
      if (held_rise < 0 && (read_first ? s_axi_rvalid : s_axi_bvalid)) held_rise = k;
      @(negedge axi_clk);
      s_axi_awvalid = !address_done;
      s_axi_wvalid = !data_done;
      s_axi_arvalid = !read_done;
      if (held_rise >= 0 && k - held_rise + 1 >= hold) begin
        s_axi_bready = 1'b1;
        s_axi_rready = 1'b1;
      end
    end

    check(writes_answered == 1, $sformatf("%s: %0d write responses for one write", what, writes_answered));
    check(reads_answered == 1, $sformatf("%s: %0d read responses for one read", what, reads_answered));
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    axi_transfers_open--;
    axi_last_close = axi_cycle;
  endtask

  task automatic case_axi_one_response();
    int data;

    for (int hold = 1; hold <= 16; hold++) begin
      response_race(0, hold, 'h30000 + hold);
      response_race(1, hold, 'h30100 + hold);
    end
    read_register(ADDR_WINDOW, data);
    check(data == 'h30110, $sformatf("WINDOW 0x%08x after the response races", data));
    check_counters("after the response races");
  endtask

  // ERROR bit 0 is cleared by a write whose response the master holds, set again by a later over-return, and then
  // an AXI reset drops the response
  task automatic held_clear_then_reset(input int settle, input int length);
    bit address_done;
    bit data_done;
    int waited;
    string what;

    what = $sformatf("AXI reset %0d cycles after an over-return, %0d cycles long", settle, length);
    expect_register(ADDR_ERROR, 1, 1, {what, ": ERROR before the clear"});

    // the clear, its response held
    address_done = 0;
    data_done = 0;
    waited = 0;
    axi_transfers_open++;
    axi_low_phase();
    s_axi_awaddr = 16'(ADDR_ERROR);
    s_axi_wdata = 1;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b0;
    while (s_axi_bvalid !== 1'b1 && waited < 100) begin
      @(posedge axi_clk);
      waited++;
      if (s_axi_awvalid && s_axi_awready) address_done = 1;
      if (s_axi_wvalid && s_axi_wready) data_done = 1;
      @(negedge axi_clk);
      s_axi_awvalid = !address_done;
      s_axi_wvalid = !data_done;
    end
    check(s_axi_bvalid === 1'b1, {what, ": no response to the clear"});

    // one more return at a full count
    wait_cycles(3);
    @(negedge clk);
    dma_force_return = 1;
    @(negedge clk);
    dma_force_return = 0;
    wait_cycles(settle);

    // the reset in the first half of an axi_clk cycle, the master's write dropped with it
    @(posedge axi_clk);
    @(negedge clk);
    axi_rst_n = 1'b0;
    repeat (length) @(posedge axi_clk);
    @(negedge clk);
    axi_rst_n = 1'b1;
    axi_transfers_open--;
    axi_last_close = axi_cycle;

    expect_register(ADDR_ERROR, 1, 1, {what, ": ERROR bit 0"});
  endtask

  task automatic case_axi_reset_held_write();
    int settles [5] = '{8, 12, 17, 22, 27};

    // a full count, whose over-return sets ERROR bit 0
    dma_force_return = 1;
    wait_cycles(300);
    dma_force_return = 0;
    wait_cycles(4);
    expect_register(ADDR_CREDITS, 255, 'hFF, "credits before the held clears");
    for (int i = 0; i < 5; i++) held_clear_then_reset(settles[i], 4 + i % 3);
    check(over_return_expected, "bench saw no over-return");
    over_return_expected = 0;
    write_register(ADDR_ERROR, 1);
    expect_register(ADDR_ERROR, 0, 3, "ERROR after the last clear");
    check_counters("after the held clears");
  endtask

  // an AXI reset in the first half of an axi_clk cycle, some cycles after the address handshake of a read
  task automatic read_then_reset(input int address, input int delay);
    int waited;

    waited = 0;
    axi_transfers_open++;
    axi_low_phase();
    s_axi_araddr = 16'(address);
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < 100);
    check(s_axi_arready === 1'b1, $sformatf("read of 0x%04x not taken", address));
    s_axi_arvalid <= 1'b0;
    repeat (delay) @(posedge axi_clk);
    #(period_ns * 0.3);
    axi_rst_n = 1'b0;
    s_axi_rready = 1'b0;
    repeat (AXI_RESET_MIN) @(posedge axi_clk);
    #(period_ns * 0.3);
    axi_rst_n = 1'b1;
    axi_transfers_open--;
    axi_last_close = axi_cycle;
  endtask

  // the same after a write whose response the master holds
  task automatic write_then_reset(input int address, input int value, input int delay);
    bit address_done;
    bit data_done;
    int waited;

    address_done = 0;
    data_done = 0;
    waited = 0;
    axi_transfers_open++;
    axi_low_phase();
    s_axi_awaddr = 16'(address);
    s_axi_wdata = value;
    s_axi_wstrb = 4'h3;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b0;
    while (s_axi_bvalid !== 1'b1 && waited < 100) begin
      @(posedge axi_clk);
      waited++;
      if (s_axi_awvalid && s_axi_awready) address_done = 1;
      if (s_axi_wvalid && s_axi_wready) data_done = 1;
      @(negedge axi_clk);
      s_axi_awvalid = !address_done;
      s_axi_wvalid = !data_done;
    end
    check(s_axi_bvalid === 1'b1, $sformatf("no response to the write of 0x%04x", address));
    repeat (delay) @(posedge axi_clk);
    #(period_ns * 0.3);
    axi_rst_n = 1'b0;
    repeat (AXI_RESET_MIN) @(posedge axi_clk);
    #(period_ns * 0.3);
    axi_rst_n = 1'b1;
    axi_transfers_open--;
    axi_last_close = axi_cycle;
  endtask

  // memory-window accesses of a shard granted every other cycle take the core several cycles, and an AXI reset
  // drops the request while the core performs it
  task automatic case_axi_reset_in_core();
    int data;
    int vf;
    int value;

    for (int k = 0; k < 16; k++) set_config(vf_of(1, k), 0, 1000 + k);
    for (int k = 0; k < 32; k++) post(k % 4, vf_of(1, k % 4), 400000);
    background_running++;
    fork
      begin
        repeat (5000) begin
          @(posedge clk);
          for (int h = 0; h < 4; h++) if (host_queue[h].size() < 2) post(h, vf_of(1, $urandom_range(3)), 64);
        end
        background_running--;
      end
    join_none
    wait_cycles(100);

    // reads of the busy VFs' words
    for (int round = 0; round < 8; round++) begin
      for (int delay = 0; delay < 6; delay++) begin
        vf = vf_of(1, (round + delay) % 4);
        read_then_reset(memory_address(round % 3 == 1 ? MEM_USAGE : MEM_STATE, vf, round % 2), delay);
        read_register(memory_address(MEM_CONFIG, vf_of(1, delay), 0), data);
        check((data & 'hFFFF) == 1000 + delay,
              $sformatf("configuration of VF %0d reads 0x%08x after an AXI reset in a read", vf_of(1, delay), data));
      end
    end

    // configuration writes, each performed once
    for (int delay = 0; delay < 6; delay++) begin
      vf = vf_of(1, 40 + delay);
      value = 'h500 + delay;
      write_then_reset(memory_address(MEM_CONFIG, vf, 1), value, delay);
      model.configure(vf, 2, value);
      read_register(memory_address(MEM_CONFIG, vf, 1), data);
      check((data & 'hFFFF) == value,
            $sformatf("configuration of VF %0d reads 0x%08x after an AXI reset in a write", vf, data));
    end

    while (background_running > 0) @(posedge clk);
    drain(40000, "AXI resets in core transfers");
    check_counters("after AXI resets in core transfers");
  endtask

  // rst_n falls at a point of an axi_clk cycle while the master presents an access to ready channels. The readies
  // change only at axi_clk edges, so an access is taken at the next edge on both sides or on neither, and one taken
  // there ends with a response.
  task automatic core_reset_under_handshake(input real offset, input bit write);
    logic [2:0] readies;
    bit address_done;
    bit data_done;
    bit taken_at_reset;
    int responses;
    int response;
    int data;
    longint taken_cycle;
    string what;

    what = $sformatf("%s with rst_n %0.2f clk cycles into the axi_clk cycle", write ? "write" : "read",
                     offset / period_ns);
    wait_core_ready();
    wait_cycles(4);
    responses = 0;
    response = -1;
    data = 0;
    axi_transfers_open++;

    // the master launches its valids at one edge, and rst_n falls before the next
    @(posedge axi_clk);
    s_axi_awaddr <= 16'(ADDR_WINDOW);
    s_axi_wdata <= 'h41000;
    s_axi_wstrb <= 4'hF;
    s_axi_araddr <= 16'(ADDR_ID);
    s_axi_awvalid <= write;
    s_axi_wvalid <= write;
    s_axi_arvalid <= !write;
    s_axi_bready <= 1'b1;
    s_axi_rready <= 1'b1;
    #(offset);
    readies = {s_axi_awready, s_axi_wready, s_axi_arready};
    check(readies == 3'b111, $sformatf("%s: readies %b before the reset", what, readies));
    rst_n = 1'b0;
    fork
      begin
        repeat (CORE_RESET_MIN) @(negedge clk);
        rst_n = 1'b1;
      end
    join_none

    @(posedge axi_clk);
    check({s_axi_awready, s_axi_wready, s_axi_arready} == readies,
          $sformatf("%s: readies went from %b to %b between axi_clk edges", what, readies,
                    {s_axi_awready, s_axi_wready, s_axi_arready}));
    address_done = write ? s_axi_awready : s_axi_arready;
    data_done = !write || s_axi_wready;
    taken_at_reset = address_done && data_done;
    taken_cycle = taken_at_reset ? axi_cycle : -1;

    // the master completes the access, on whichever side of the sweep it is taken
    for (int waited = 0; waited < 400 && responses == 0; waited++) begin
      if (waited > 0) @(posedge axi_clk);
      if (waited > 0 && s_axi_awvalid && s_axi_awready) address_done = 1;
      if (waited > 0 && s_axi_wvalid && s_axi_wready) data_done = 1;
      if (waited > 0 && s_axi_arvalid && s_axi_arready) address_done = 1;
      if (s_axi_bvalid && s_axi_bready) begin
        responses++;
        response = s_axi_bresp;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        responses++;
        response = s_axi_rresp;
        data = s_axi_rdata;
      end
      if (address_done) begin
        s_axi_awvalid <= 1'b0;
        s_axi_arvalid <= 1'b0;
      end
      if (data_done) s_axi_wvalid <= 1'b0;
    end
    check(responses == 1, $sformatf("%s: no response", what));
    if (taken_at_reset) begin
      check(axi_cycle - taken_cycle <= AXI_RESPONSE_LIMIT,
            $sformatf("%s: response %0d axi cycles after the access was taken", what, axi_cycle - taken_cycle));
    end
    check(response == OKAY || response == SLVERR, $sformatf("%s: response %0d", what, response));
    if (!write) check(response == SLVERR ? data == 0 : data == ID_VALUE,
                      $sformatf("%s: read gave 0x%08x response %0d", what, data, response));

    // a further response would be a second one
    @(negedge axi_clk);
    repeat (4) begin
      @(posedge axi_clk);
      check(!s_axi_bvalid && !s_axi_rvalid, $sformatf("%s: a second response", what));
    end
    @(negedge axi_clk);
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    axi_transfers_open--;
    axi_last_close = axi_cycle;
    wait_core_ready();
    expect_register(ADDR_WINDOW, write && !taken_at_reset ? 'h41000 : 65536, 'hFFFFFFFF, {what, ": WINDOW after the sweep"});
  endtask

  task automatic case_axi_core_reset_handshake();
    real offsets [6] = '{0.1, 0.3, 0.45, 1.05, 1.22, 1.45};

    foreach (offsets[i]) begin
      core_reset_under_handshake(offsets[i] * period_ns, 1);
      core_reset_under_handshake(offsets[i] * period_ns, 0);
    end
  endtask

  // rst_n falls at a point of the first half of a clk cycle while every host offers a doorbell to a high ready and a
  // grant is on the port. The outputs change only at clk edges, so the doorbells and the grant are taken at the next
  // edge on both sides, the reset then clears them, and no handshake completes at a later edge while rst_n is low.
  task automatic core_reset_at_handshake(input real offset);
    logic [5:0] offered;
    logic [5:0] seen;
    longint edge_cycle;
    longint accepted;
    longint granted;
    bit found;
    string what;

    what = $sformatf("core reset %0.2f clk cycles into the cycle", offset / period_ns);
    wait_core_ready();
    wait_cycles(4);

    // eight VFs of each host's own shard backlogged for many grants
    for (int i = 0; i < 8; i++) for (int h = 0; h < 4; h++) post(h, vf_of(h, 8 + i), 100000);

    // with the grants flowing and the hosts idle, two more doorbells at every host, until a cycle opens with a grant
    // and four high readies while every host still has a doorbell for the next edge
    found = 0;
    for (int attempt = 0; attempt < 40 && !found; attempt++) begin
      for (int waited = 0; waited < 200 && !(hosts_idle() && host_ready == 4'b1111 && grant_valid); waited++)
        @(posedge clk);
      for (int h = 0; h < 4; h++) repeat (2) post(h, vf_of(h, 8 + attempt % 8), 64);
      while (!found && !hosts_idle()) begin
        @(posedge clk);
        #(offset);
        offered = {grant_active, grant_valid, host_ready};
        found = offered == 6'b111111 && host_valid == 4'b1111;
        for (int h = 0; h < 4; h++) found = found && host_queue[h].size() > 0;
      end
    end
    check(found, {what, ": no cycle with a grant and four high readies"});
    if (!found) begin
      for (int h = 0; h < 4; h++) host_queue[h].delete();
      drain(4000, what);
      return;
    end
    edge_cycle = cycle;
    granted = grants_seen;
    rst_n = 1'b0;

    // the outputs hold through the partners' sampling windows up to the edge
    #0.001;
    seen = {grant_active, grant_valid, host_ready};
    check(seen == offered, $sformatf("%s: outputs went from %b to %b as rst_n fell", what, offered, seen));
    @(negedge clk);
    seen = {grant_active, grant_valid, host_ready};
    check(seen == offered, $sformatf("%s: outputs went from %b to %b by the falling edge", what, offered, seen));
    #(period_ns / 2.0 - 0.001);
    seen = {grant_active, grant_valid, host_ready};
    check(seen == offered, $sformatf("%s: outputs went from %b to %b by the next edge", what, offered, seen));
    check(host_valid == 4'b1111, $sformatf("%s: host valids %b at the edge", what, host_valid));

    // at the edge the hosts hand over their doorbells and the DMA engine takes the grant
    @(negedge clk);
    for (int h = 0; h < 4; h++)
      check(host_accept_cycle[h] == edge_cycle, $sformatf("%s: host %0d doorbell not taken at the edge", what, h));
    check(grants_seen - granted == 1 && last_grant_cycle == edge_cycle,
          $sformatf("%s: %0d grants taken at the edge", what, grants_seen - granted));
    seen = {grant_active, grant_valid, host_ready};
    check(seen == 6'b000000, $sformatf("%s: outputs %b after the edge", what, seen));

    // none at the later edges of the reset
    accepted = doorbells_accepted;
    granted = grants_seen;
    repeat (CORE_RESET_MIN - 1) begin
      @(posedge clk);
      check(!grant_valid && !grant_active && (host_valid & host_ready) == 0,
            $sformatf("%s: handshake at an edge while rst_n is low: grant_valid %b host_ready %b", what, grant_valid,
                      host_ready));
    end
    #(offset);
    rst_n = 1'b1;
    check(doorbells_accepted == accepted && grants_seen == granted,
          $sformatf("%s: %0d doorbells and %0d grants taken while rst_n was low", what, doorbells_accepted - accepted,
                    grants_seen - granted));

    // the doorbells that the hosts kept are granted after the sweep, and none that the reset cleared
    wait_core_ready();
    drain(4000, what);
    check_counters({"after the ", what});
  endtask

  task automatic case_core_reset_handshake();
    real offsets [3] = '{0.11, 0.28, 0.44};

    foreach (offsets[i]) core_reset_at_handshake(offsets[i] * period_ns);
  endtask

  task automatic case_reset_in_transfer();
    longint previous;
    longint accepted_at;
    int data;

    liveness_bound = 20000;

    // core reset in each cycle around host transfers
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 6; i++) for (int h = 0; h < 4; h++) post(h, vf_of((h + i) % shards, k + 4 * i), 100 + i);
      previous = doorbells_accepted;
      while (doorbells_accepted == previous) @(posedge clk);
      repeat (k) @(posedge clk);
      core_reset_pulse(CORE_RESET_MIN);
      post(k, vf_of(k, 20), 77);
      first_access_after_reset($sformatf("host transfer, core reset at offset %0d", k));
      drain(2000, "core reset during host transfers");
    end

    // core reset in each cycle of a grant's path
    for (int k = 0; k < 13; k++) begin
      previous = doorbells_accepted;
      post(k % 4, vf_of(k % shards, 3), 1000);
      while (doorbells_accepted == previous) @(posedge clk);
      repeat (k) @(posedge clk);
      core_reset_pulse(CORE_RESET_MIN);
      wait_core_ready();
      drain(200, "core reset during a grant");
    end

    // AXI transfers with each reset and both together
    axi_phases(0, 1, "AXI reset in transfer");
    axi_phases(1, 0, "core reset in transfer");
    axi_phases(1, 1, "both resets in transfer");

    // both at the minimum length, released apart
    fork
      core_reset_pulse(CORE_RESET_MIN);
      axi_reset_pulse(AXI_RESET_MIN);
    join
    first_access_after_reset("both resets at the minimum length");
    wait_core_ready();
    post(0, 5, 300);
    drain(200, "after both resets");
    check_counters("after resets in transfers");
    liveness_bound = 0;
  endtask

  // an excess key whose tokens refill while it waits gets an in-profile key beside it, which goes ahead of the
  // rival's excess keys; the excess key then keeps its place
  task automatic case_promote_excess();
    int promoted;
    int rival;
    int start;
    int position;
    int rival_between;
    logic [63:0] word;

    reset_with_credits_held();
    promoted = vf_of(5, 1);
    rival = vf_of(5, 0);
    set_config(promoted, 0, 2000);
    set_config(promoted, 1, 512);
    set_config(promoted, 2, 8192);
    post(0, promoted, 3 * 4096);
    post(1, rival, 40 * 4096);
    wait_accepted();
    wait_cycles(40);
    tick_interval = 8;
    tick_enable = 1;
    while (ticks_now() < 10) @(posedge clk);
    tick_enable = 0;
    wait_cycles(16 * vfs_per_shard + 100);
    check_state_word(promoted, "tokens refilled while keyed excess");
    read_word(MEM_USAGE, promoted, word);
    check(word[55] == 1 && word[54] == 1 && word[53] == 0 && word[52:40] == 4096,
          $sformatf("usage word of the promoted VF 0x%016x", word));
    read_word(MEM_STATE, promoted, word);
    check(word[38:23] == 10 * 512 - 4096, $sformatf("tokens %0d after the promotion", word[38:23]));
    start = grant_order.size();
    dma_hold = 0;
    drain(1000, "promote excess");

    position = position_in_order(promoted, start);
    rival_between = 0;
    for (int i = start; i < position; i++) if (grant_order[i] == rival) rival_between++;
    check(position >= 0 && rival_between == 0,
          $sformatf("%0d excess grants of the shard before the promotion key", rival_between));
    check(model.vf[promoted].grants == 3, $sformatf("%0d grants of the promoted VF", model.vf[promoted].grants));
    check_state_word(promoted, "after promotion");
    check_counters("after promote excess");
  endtask

  // a paired VF whose in-profile key is the root and whose excess key is one of the root's children: the two
  // grants come from one shard, the second no sooner than three cycles after the first
  task automatic case_paired_inprof_first();
    int paired;
    int start;
    logic [63:0] word;

    reset_with_credits_held();
    paired = vf_of(0, 1);
    set_config(paired, 1, 1024);
    set_config(paired, 2, 8192);
    for (int k = 2; k < 10; k++) set_config(vf_of(0, k), 3, 2000);
    post(0, paired, 2 * 4096);
    wait_accepted();
    wait_cycles(20);
    for (int k = 2; k < 10; k++) post(k % 4, vf_of(0, k), 3 * 4096);
    wait_accepted();
    tick_interval = 8;
    tick_enable = 1;
    while (ticks_now() < 6) @(posedge clk);
    tick_enable = 0;
    wait_cycles(16 * vfs_per_shard + 100);
    read_word(MEM_USAGE, paired, word);
    check(word[55] == 1 && word[54] == 1 && word[53] == 0,
          $sformatf("usage word of the paired VF before its grants 0x%016x", word));

    start = grant_order.size();
    dma_hold = 0;
    drain(1000, "paired, in-profile key first");
    check(grant_order.size() > start + 1 && grant_order[start] == paired && grant_order[start + 1] == paired,
          $sformatf("grants of the paired VF at %0d and %0d of the shard's grants", position_in_order(paired, start) - start,
                    position_in_order(paired, position_in_order(paired, start) + 1) - start));
    check(model.vf[paired].grants == 2, $sformatf("%0d grants of the paired VF", model.vf[paired].grants));
    read_word(MEM_USAGE, paired, word);
    check(word[55:54] == 0, $sformatf("usage word of the paired VF after its grants 0x%016x", word));
    check_state_word(paired, "paired, in-profile key first");
    check_counters("after paired, in-profile key first");
  endtask

  // a doorbell promotes a VF whose excess key is the valid root, and a single credit follows it at each offset; at
  // some offsets the excess key is picked before the promotion key reaches the heap
  task automatic case_paired_excess_first();
    int paired;
    int outcome [3];
    longint previous;
    longint ticks_before;
    logic [63:0] usage;
    logic [63:0] state;

    paired = vf_of(2, 1);
    outcome = '{0, 0, 0};
    for (int offset = 0; offset < 10; offset++) begin
      reset_with_credits_held();
      set_config(paired, 1, 4096);
      set_config(paired, 2, 8192);
      post(0, paired, 2 * 4096);
      wait_accepted();
      wait_cycles(20);

      // one tick fills the bucket to one grant length
      ticks_before = ticks;
      tick_interval = 4;
      tick_enable = 1;
      while (ticks == ticks_before) @(posedge clk);
      tick_enable = 0;
      wait_cycles(8);
      previous = doorbells_accepted;
      post(1, paired, 64);
      while (doorbells_accepted == previous) @(posedge clk);
      wait_cycles(offset);
      dma_budget = 1;
      wait_cycles(40);
      check(model.vf[paired].grants == 1, $sformatf("offset %0d: %0d grants for one credit", offset, model.vf[paired].grants));

      // the excess key granted first leaves bit 53 set and the in-profile virtual time, 0, as the tag; the in-profile
      // key granted first leaves the excess key's tag of 32, and a grant without a promotion re-keys from it to 64
      read_word(MEM_USAGE, paired, usage);
      read_word(MEM_STATE, paired, state);
      check(usage[54] == 1 && usage[55] == 0, $sformatf("offset %0d: usage word after one grant 0x%016x", offset, usage));
      if (usage[53] && state[53:39] == 0) outcome[0]++;
      else if (!usage[53] && state[53:39] == 32) outcome[1]++;
      else outcome[2]++;
      dma_hold = 0;
      drain(400, $sformatf("paired, offset %0d", offset));
      check(model.vf[paired].grants == 3, $sformatf("offset %0d: %0d grants of the paired VF", offset, model.vf[paired].grants));
      check_state_word(paired, $sformatf("paired, offset %0d", offset));
    end
    $display("paired VF over 10 offsets: excess key first %0d, in-profile key first %0d, not promoted %0d", outcome[0],
             outcome[1], outcome[2]);
    check(outcome[0] > 0, "no offset granted the excess key before its promotion key");
    check(outcome[1] > 0, "no offset granted the promotion key first");
    check_counters("after paired, excess key first");
  endtask

  // a paired VF whose bucket refills while both keys wait is not promoted again, by a scrub or by a doorbell
  task automatic case_paired_refill();
    int paired;
    int rate;
    int burst;
    logic [63:0] usage;
    logic [63:0] state;

    reset_with_credits_held();
    paired = vf_of(1, 1);
    rate = 512;
    burst = 2 * GRANT_MAX;
    set_config(paired, 1, rate);
    set_config(paired, 2, burst);
    for (int k = 2; k < 10; k++) set_config(vf_of(1, k), 3, 2000);
    post(0, paired, 8 * GRANT_MAX);
    wait_accepted();
    wait_cycles(20);
    for (int k = 2; k < 10; k++) post(k % 4, vf_of(1, k), 3 * GRANT_MAX);
    wait_accepted();

    // three scrub walks of refills, then a doorbell with the bucket full
    tick_interval = 8;
    tick_enable = 1;
    while (ticks_now() < 3 * 2048 / tick_interval) @(posedge clk);
    post(1, paired, 64);
    wait_accepted();
    wait_cycles(100);
    tick_enable = 0;
    wait_cycles(16 * vfs_per_shard + 100);
    read_word(MEM_USAGE, paired, usage);
    read_word(MEM_STATE, paired, state);
    check(usage[55] == 1 && usage[54] == 1 && usage[53] == 0 && usage[52:40] == GRANT_MAX,
          $sformatf("usage word of the paired VF after the refills 0x%016x", usage));
    check(state[38:23] == 16'(burst), $sformatf("tokens %0d of the paired VF after the refills, burst %0d", state[38:23], burst));
    check(state[22:0] == 8 * GRANT_MAX + 64, $sformatf("backlog %0d of the paired VF", state[22:0]));

    dma_hold = 0;
    drain(2000, "paired refill");
    check(model.vf[paired].grants == 9, $sformatf("%0d grants of the paired VF", model.vf[paired].grants));
    read_word(MEM_USAGE, paired, usage);
    check(usage[55:54] == 0, $sformatf("usage word of the paired VF after its grants 0x%016x", usage));
    check_state_word(paired, "paired refill");
    check_counters("after paired refill");
  endtask

  // every VF of shard 3 keyed with no credit: the heap is full and one key waits in the excess queue. A VF whose
  // bucket fills is promoted all the same, and its in-profile key takes the root's place, so it is the first grant
  task automatic case_promote_full_heap();
    int promoted;
    int start;
    int position;
    logic [63:0] word;

    reset_with_credits_held();
    promoted = vf_of(3, vfs_per_shard - 40);
    set_config(promoted, 1, 1024);
    set_config(promoted, 2, 8192);
    post(0, promoted, 3 * 4096);
    wait_accepted();
    wait_cycles(40);
    for (int k = 0; k < vfs_per_shard; k++) if (vf_of(3, k) != promoted) post(k % 4, vf_of(3, k), 64 + k);
    wait_accepted(4000);
    wait_cycles(WALK_CYCLES + 100);
    tick_interval = 8;
    tick_enable = 1;
    while (ticks_now() < 6) @(posedge clk);
    tick_enable = 0;
    wait_cycles(16 * vfs_per_shard + 100);
    read_word(MEM_USAGE, promoted, word);
    check(word[55] == 1 && word[54] == 1 && word[53] == 0,
          $sformatf("usage word 0x%016x: not promoted with the shard's heap full", word));
    read_word(MEM_STATE, promoted, word);
    check(word[38:23] == 6 * 1024 - 4096, $sformatf("tokens %0d after a promotion into the full heap", word[38:23]));

    // doorbells of keyed VFs still pass the admission
    for (int k = 0; k < 8; k++) post(k % 4, vf_of(3, k), 100);
    wait_accepted(400);

    start = grant_order.size();
    dma_hold = 0;
    drain(4000, "promotion with the heap full");
    position = position_in_order(promoted, start);
    check(position == start, $sformatf("promoted VF granted at %0d of the shard's grants", position - start));
    check(model.vf[promoted].grants == 3, $sformatf("%0d grants of the VF", model.vf[promoted].grants));
    check_counters("after a full heap");
  endtask

  // every VF of shard 2 keyed with no credit, so that its heap is full, and eleven of them promoted one at a time,
  // each in-profile key going before the last. Each promotion key swaps the root out into the excess queue while
  // that queue has room, the next four wait in the in-profile queue, and only the last is refused, its tokens kept
  task automatic case_promote_queue_bound();
    int promoted [$];
    int paired;
    int refused;
    int start;
    logic [63:0] word;

    reset_with_credits_held();
    for (int k = 0; k < PROMOTION_BOUND + 1; k++) promoted.push_back(vf_of(2, vfs_per_shard - 20 + k));
    foreach (promoted[i]) begin
      set_config(promoted[i], 0, 2048 - 128 * i);
      set_config(promoted[i], 2, 8192);
      set_config(promoted[i], 3, 65535);
    end

    // their excess keys first, then the rest of the shard, some of whose keys are owed until a scrub makes them
    foreach (promoted[i]) post(i % 4, promoted[i], 2 * 4096);
    wait_accepted();
    wait_cycles(40);
    for (int k = 0; k < vfs_per_shard; k++) if (!(vf_of(2, k) inside {promoted})) post(k % 4, vf_of(2, k), 64 + k);
    wait_accepted(4000);
    wait_cycles(WALK_CYCLES + 100);

    // a bucket filled at a time, each VF promoted by its next scrub
    tick_interval = 8;
    tick_enable = 1;
    foreach (promoted[i]) begin
      set_config(promoted[i], 1, 65535);
      wait_cycles(WALK_CYCLES);
    end
    tick_enable = 0;

    paired = 0;
    refused = -1;
    foreach (promoted[i]) begin
      read_word(MEM_USAGE, promoted[i], word);
      check(word[54] == 1 && word[53] == 0, $sformatf("usage word 0x%016x of VF %0d", word, promoted[i]));
      if (word[55]) begin
        paired++;
        check(refused < 0, $sformatf("VF %0d promoted after VF %0d was refused", promoted[i], refused));
      end else begin
        if (refused < 0) refused = promoted[i];
        read_word(MEM_STATE, promoted[i], word);
        check(word[38:23] == 8192, $sformatf("tokens %0d of VF %0d, refused with the in-profile queue full", word[38:23],
                                             promoted[i]));
      end
    end
    $display("promotions into a full heap: %0d of %0d VFs paired", paired, promoted.size());
    check(paired == PROMOTION_BOUND, $sformatf("%0d promotions into a full heap, expected %0d", paired, PROMOTION_BOUND));

    // the in-profile keys go first
    start = grant_order.size();
    dma_hold = 0;
    drain(4000, "promotions at the queue bound");
    for (int i = start; i < start + paired && i < grant_order.size(); i++)
      check(grant_order[i] inside {promoted},
            $sformatf("grant %0d of the shard went to VF %0d before the in-profile keys", i - start, grant_order[i]));
    foreach (promoted[i])
      check(model.vf[promoted[i]].grants == 2, $sformatf("%0d grants of VF %0d", model.vf[promoted[i]].grants, promoted[i]));
    check_counters("after the promotion bound");
  endtask

  // every VF of shard 3 keyed as excess with no credit: local indices 0 to 127 hold one late key each, their tags
  // in a scrambled order, and 128 to 255 hold eight grant lengths at the smallest increment. The late keys fill the
  // heap's last level, and each new key of the upper group rides a removal down to them, where a late key of a
  // lower index must stay below it
  task automatic case_heap_tag_order();
    int late;
    int rounds;
    int start;
    int last_early;
    int first_late;
    int local_index;

    reset_with_credits_held();
    late = vfs_per_shard / 2;
    rounds = 8;
    for (int k = 0; k < late; k++) set_config(vf_of(3, k), 3, 65535 - 64 * ((k * 37) % late));
    for (int k = 0; k < late; k++) post(k % 4, vf_of(3, k), GRANT_MAX);
    wait_accepted(2000);
    for (int k = late; k < vfs_per_shard; k++) post(k % 4, vf_of(3, k), rounds * GRANT_MAX);
    wait_accepted(2000);

    // newcomers of a burst that find the excess queue full are owed, and a scrub makes their keys within a walk
    wait_cycles(WALK_CYCLES + 40);

    start = grant_order.size();
    dma_hold = 0;
    drain(8000, "late keys below the upper group");
    check(grant_order.size() - start == late + rounds * (vfs_per_shard - late),
          $sformatf("%0d grants for %0d keys", grant_order.size() - start, late + rounds * (vfs_per_shard - late)));

    // every late key goes after the last key of the upper group
    last_early = -1;
    first_late = -1;
    for (int i = start; i < grant_order.size(); i++) begin
      local_index = grant_order[i] / shards;
      if (local_index >= late) last_early = i;
      else if (first_late < 0) first_late = i;
    end
    check(first_late > last_early, $sformatf("a late key granted at %0d, before the upper group's last grant at %0d",
                                             first_late - start, last_early - start));
    check_vtime("late keys below the upper group");
    check_counters("after late keys below the upper group");
  endtask

  // two VFs whose buckets fill while their excess keys wait: one with a backlog of two grant lengths is promoted,
  // one with less is not, and its key waits for its excess turn behind eight rivals' keys
  task automatic case_promote_refused();
    int short_vf;
    int long_vf;
    int start;
    int position;
    int rival_before;
    logic [63:0] word;

    reset_with_credits_held();
    short_vf = vf_of(6, 1);
    long_vf = vf_of(6, 2);
    for (int i = 0; i < 2; i++) begin
      int vf;
      vf = i == 0 ? short_vf : long_vf;
      set_config(vf, 1, 1024);
      set_config(vf, 2, 8192);
      set_config(vf, 3, 65535);
    end
    for (int k = 0; k < 8; k++) post(k % 4, vf_of(6, 8 + k), 3 * 4096);
    post(1, short_vf, 2 * 4096 - 1);
    post(2, long_vf, 2 * 4096);
    wait_accepted();
    wait_cycles(20);
    tick_interval = 8;
    tick_enable = 1;
    while (ticks_now() < 6) @(posedge clk);
    tick_enable = 0;
    wait_cycles(16 * vfs_per_shard + 100);
    read_word(MEM_USAGE, short_vf, word);
    check(word[55] == 0 && word[54] == 1, $sformatf("usage word 0x%016x of the VF with a backlog of 8,191", word));
    read_word(MEM_STATE, short_vf, word);
    check(word[38:23] == 6 * 1024, $sformatf("tokens %0d of the VF with a backlog of 8,191", word[38:23]));
    read_word(MEM_USAGE, long_vf, word);
    check(word[55] == 1 && word[54] == 1, $sformatf("usage word 0x%016x of the VF with a backlog of 8,192", word));

    start = grant_order.size();
    dma_hold = 0;
    drain(2000, "promotion refused");
    position = position_in_order(short_vf, start);
    rival_before = 0;
    for (int i = start; i < position; i++) if (grant_order[i] % shards == 6 % shards && grant_order[i] / shards >= 8) rival_before++;
    check(position >= 0 && rival_before == 24,
          $sformatf("VF with a backlog of 8,191 granted after %0d of the rivals' 24 grants", rival_before));
    check(grant_order[start] == long_vf, $sformatf("first grant to VF %0d, not to the promoted VF", grant_order[start]));
    check(model.vf[short_vf].grants == 2 && model.vf[long_vf].grants == 2,
          $sformatf("grants %0d and %0d of the two VFs", model.vf[short_vf].grants, model.vf[long_vf].grants));
    check_counters("after promotion refused");
  endtask

  // the model refuses a grant beyond the backlog, including the second of two grant lengths that only a promotion
  // with a backlog of two lengths allows
  task automatic case_grant_beyond_backlog();
    iba_model scratch;
    string message;

    scratch = new();
    scratch.shards = shards;
    for (int c = 0; c < 600; c++) scratch.record_meter(c, c / 8);
    for (int v = 5; v <= 6; v++) begin
      scratch.configure(v, 1, 1024);
      scratch.configure(v, 2, 8192);
    end
    scratch.doorbell(5, 2 * 4096 - 1, 10);
    scratch.doorbell(6, 2 * 4096, 10);
    message = scratch.grant(6, 4096, 300);
    check(message == "", $sformatf("model: first of two grant lengths refused: %s", message));
    message = scratch.grant(6, 4096, 320);
    check(message == "", $sformatf("model: second of two grant lengths refused: %s", message));
    message = scratch.grant(5, 4096, 300);
    check(message == "", $sformatf("model: first grant of 8,191 bytes refused: %s", message));
    message = scratch.grant(5, 4096, 320);
    $display("model on a second 4,096-byte grant of 8,191 bytes: %s", message);
    check(message != "", "model accepted a second grant of 4,096 bytes with 4,095 left");
    message = scratch.grant(5, 4095, 340);
    check(message == "", $sformatf("model: the remaining 4,095 bytes refused: %s", message));
    message = scratch.grant(5, 1, 360);
    check(message != "", "model accepted a grant with no backlog");
  endtask

  // software writes of the usage word's upper half leave the grant length, class, keyed and paired bits alone
  task automatic case_usage_bits();
    int vf;
    logic [63:0] original;
    logic [63:0] after;

    vf = vf_of(5, 3);
    set_config(vf, 1, 65535);
    set_config(vf, 2, 65535);
    tick_interval = 4;
    tick_enable = 1;
    while (ticks_now() < 2) @(posedge clk);
    tick_enable = 0;
    wait_cycles(20);
    post(0, vf, 3000);
    drain(400, "usage bits, first doorbell");
    read_word(MEM_USAGE, vf, original);
    check(original[52:40] == 3000 && original[53] == 1 && original[55:54] == 0, $sformatf("usage word 0x%016x", original));
    write_register(memory_address(MEM_USAGE, vf, 1), 'hFFFFFFFF, 'hF);
    read_word(MEM_USAGE, vf, after);
    check(after[55:40] == original[55:40] && after[39:32] == 8'hFF && after[63:56] == 0 && after[31:0] == original[31:0],
          $sformatf("usage word 0x%016x after writing ones over 0x%016x", after, original));

    // the VF is served as before
    post(1, vf, 5000);
    drain(400, "usage bits, after the write");
    check(model.vf[vf].grants == 3, $sformatf("%0d grants after the write", model.vf[vf].grants));
    read_word(MEM_USAGE, vf, after);
    check(after[55:54] == 0 && after[52:40] == 904, $sformatf("usage word 0x%016x after the grants", after));
    check_counters("after usage bits");
  endtask

  // an excess key of tag 8191 waits under shard 0's in-profile roots while shard 1's excess VFs are granted; the
  // floor holds the excess virtual time at the last tag of that key's bin until the key is granted
  task automatic case_floor_hold();
    int held;
    int data;
    int reads;
    longint first;
    string message;

    reset_with_credits_held();
    held = vf_of(0, 0);
    set_config(held, 3, 65535);
    for (int k = 0; k < 4; k++) set_config(vf_of(1, k), 3, 65535);
    for (int k = 4; k < 7; k++) begin
      set_config(vf_of(0, k), 1, 65535);
      set_config(vf_of(0, k), 2, 65535);
    end
    tick_interval = 5;
    tick_enable = 1;
    while (ticks_now() < 4) @(posedge clk);
    post(0, held, 4096);
    for (int k = 0; k < 4; k++) post(k, vf_of(1, k), 1000000);
    for (int k = 4; k < 7; k++) post(k % 4, vf_of(0, k), 60 * 4096);
    wait_accepted();
    wait_cycles(40);
    dma_hold = 0;
    wait_cycles(60);

    reads = 0;
    while (model.vf[held].grants == 0 && model.vf[vf_of(0, 4)].grants < 50) begin
      first = cycle;
      read_register(ADDR_VTIME, data);
      wait_cycles(GRANT_LATENCY + 2);
      message = model.vtime_read(data, first, cycle - GRANT_LATENCY - 2);
      check(message == "", $sformatf("floor hold: %s", message));
      if (model.vf[held].grants == 0) begin
        check(((data >> 16) & 'h7FFF) == 8191,
              $sformatf("excess virtual time %0d while an excess key of tag 8191 waits", (data >> 16) & 'h7FFF));
        reads++;
      end
    end
    $display("floor hold: %0d reads of the excess virtual time with the key of tag 8191 waiting, %0d floor holds in the model",
             reads, model.floor_held);
    check(reads >= 3, $sformatf("only %0d reads while the excess key waited", reads));
    tick_enable = 0;
    drain(20000, "floor hold");
    check_vtime("floor hold");
    check_counters("after floor hold");
  endtask

  // a lone VF of each shard and class at the largest inverse moves its class's virtual time once round every bin,
  // which the model then knows exactly
  task automatic case_bin_walk();
    int vf;
    string what;

    tick_interval = 4;
    tick_enable = 1;
    while (ticks_now() < 2) @(posedge clk);
    for (int c = 1; c >= 0; c--) begin
      for (int s = 0; s < shards; s++) begin
        vf = vf_of(s, 6 + c);
        if (c == 1) begin
          set_config(vf, 0, 65535);
          set_config(vf, 1, 65535);
          set_config(vf, 2, 65535);
        end else begin
          set_config(vf, 3, 65535);
        end
        what = $sformatf("bin walk, %s VF %0d of shard %0d", model.class_name(c), vf, s);
        // two doorbells of twelve grants, so that the model's token bounds keep every key in profile
        for (int round = 0; round < 2; round++) begin
          wait_cycles(40);
          post(s % 4, vf, 12 * GRANT_MAX);
          drain(1000, what);
        end
        check(model.vtime_known[c], $sformatf("%s: model lost the virtual time", what));
        check(model.vf[vf].class_known && model.vf[vf].key_inprof == c, $sformatf("%s: model: class of the keys", what));
        check_vtime(what);
        check_state_word(vf, what);
      end
    end
    tick_enable = 0;
    check_counters("after the bin walk");
  endtask

  task automatic case_shard_drift();
    int light;
    longint previous;
    longint accepted_at;
    int waited;

    light = vf_of(2, 3);
    for (int s = 0; s < 2; s++) for (int k = 0; k < 4; k++) set_config(vf_of(s, k), 3, 65535);
    for (int s = 0; s < 2; s++) for (int k = 0; k < 4; k++) post(k, vf_of(s, k), 1000000);
    wait_accepted();
    for (int round = 0; round < 10; round++) begin
      wait_cycles(150);
      previous = doorbells_accepted;
      post(round % 4, light, 64);
      while (doorbells_accepted == previous) @(posedge clk);
      accepted_at = host_accept_cycle[round % 4];
      waited = 0;
      while (!(last_grant_vf == light && last_grant_cycle > accepted_at) && waited < 300) begin
        @(posedge clk);
        waited++;
      end
      check(waited < 64, $sformatf("lightly loaded shard waited %0d cycles for its grant", waited));
    end
    drain(4000, "shard drift");
    check_vtime("shard drift");
    check_counters("after shard drift");
  endtask

  // a VF with a committed rate against excess traffic from every other VF of the block; its excess inverse is the
  // largest, so only its committed rate can give it more than a few grants
  task automatic case_committed_rate();
    int committed;
    int rate;
    int burst;
    longint refill_ticks;
    longint window_ticks;
    longint window_bytes;
    longint start_ticks;
    longint start_bytes;
    int figure;

    committed = vf_of(1, 5);
    rate = 120;
    burst = 65535;
    refill_ticks = burst / rate;

    // the guarantee needs B >= R * W + 2 * len, with W = 2048 / p ticks in a scrub walk at one tick every p cycles
    check(longint'(burst) * 5 >= longint'(rate) * 2048 + 2 * GRANT_MAX * 5,
          "bench: burst below the committed-rate condition at one tick in five cycles");
    set_config(committed, 1, rate);
    set_config(committed, 2, burst);
    set_config(committed, 3, 65535);
    tick_interval = 5;
    tick_enable = 1;

    // every other VF keyed as excess before any credit flows
    dma_hold = 1;
    for (int v = 0; v < VFS; v++) if (v != committed) post(v % 4, v, 1048575);
    wait_accepted(8000);
    while (ticks_now() < refill_ticks + 16) @(posedge clk);

    // a full bucket and a standing backlog; one refill passes before the measured run
    post(0, committed, 1048575);
    wait_accepted();
    dma_hold = 0;
    liveness_bound = 0;
    while (ticks_now() < 2 * refill_ticks + 16) @(posedge clk);
    start_ticks = ticks_now();
    start_bytes = model.vf[committed].granted;
    while (ticks_now() < start_ticks + 10 * refill_ticks) @(posedge clk);
    window_ticks = ticks_now() - start_ticks;
    window_bytes = model.vf[committed].granted - start_bytes;
    figure = int'(window_bytes * 100 / (longint'(rate) * window_ticks));
    $display("committed rate: %0d bytes in %0d ticks at %0d bytes per tick (%0d before), %0d grants of the block",
             window_bytes, window_ticks, rate, start_bytes, grants_seen);
    $display("FIGURE committed_rate_pct %0d", figure);
    check(figure >= 95, $sformatf("VF %0d received %0d%% of its committed rate", committed, figure));
    tick_enable = 0;
  endtask

  // the load of shard_drift with in-profile traffic in shard 0, long enough for the excess virtual time to wrap
  // many times while shard 0's excess keys wait behind its in-profile ones
  task automatic case_drift_wrap();
    int light;
    longint previous;

    // keyed before any credit flows, so that the model knows every tag
    reset_with_credits_held();
    light = vf_of(2, 3);
    for (int s = 0; s < 2; s++) for (int k = 0; k < 4; k++) set_config(vf_of(s, k), 3, 65535);
    for (int k = 4; k < 7; k++) begin
      set_config(vf_of(0, k), 1, 65535);
      set_config(vf_of(0, k), 2, 65535);
    end
    tick_interval = 5;
    tick_enable = 1;
    while (ticks_now() < 4) @(posedge clk);
    for (int round = 0; round < 3; round++) begin
      for (int s = 0; s < 2; s++) for (int k = 0; k < 4; k++) post(k, vf_of(s, k), 1000000);
    end
    for (int k = 4; k < 7; k++) post(k % 4, vf_of(0, k), 15 * 4096);
    wait_accepted();
    wait_cycles(40);
    dma_hold = 0;
    liveness_bound = 20000;
    for (int round = 0; round < 20; round++) begin
      for (int i = 0; i < 3; i++) begin
        wait_cycles(30);
        check_vtime($sformatf("drift wrap round %0d", round));
      end
      previous = doorbells_accepted;
      post(round % 4, light, 64);
      while (doorbells_accepted == previous) @(posedge clk);
      if (round % 8 == 7) for (int k = 4; k < 7; k++) post(k % 4, vf_of(0, k), 15 * 4096);
    end
    drain(20000, "drift wrap");
    tick_enable = 0;
    $display("excess virtual time %0d unwrapped, widest span of two live keys %0d, %0d grants", model.vtime_unwrapped[0],
             model.span_max, grants_seen);
    $display("FIGURE drift_span_max %0d", model.span_max);
    $display("drift wrap: widest lag of a pick behind the virtual time %0d, %0d picks held by the floor in the model",
             model.drift_lag_max, model.floor_held);
    check_vtime("drift wrap");
    check_counters("after drift wrap");
    liveness_bound = 0;
  endtask

  bit starve_pressure = 0;

  // keyed VFs of the engine case: every sixteenth of shard 0 and four of shard 1
  function automatic bit starve_keyed(int v);
    int local_index;
    local_index = v / shards;
    return ((v % shards) == 0 && local_index % 16 == 0) || ((v % shards) == 1 && local_index % 64 == 1);
  endfunction

  // bytes granted before the engine runs, for the drained VFs with demand
  function automatic int starve_bytes(int v);
    int local_index;
    int units;
    local_index = v / shards;
    if (starve_keyed(v) || local_index % 5 != 2) return 0;
    units = 8 + (v * 97) % 600 + (((v * 31) % 7) == 0 ? 1500 + (v * 13) % 1200 : 0);
    return 256 * units + (v * 29) % 256;
  endfunction

  task automatic check_engine_inverses(input longint allocation[VFS], input bit every, input string what);
    int data;
    for (int v = 0; v < VFS; v++) begin
      if (every || starve_keyed(v) || starve_bytes(v) > 0 || v % 7 == 0) begin
        read_register(memory_address(MEM_CONFIG, v, 1), data);
        check(((data >> 16) & 'hFFFF) == engine_inverse(allocation[v]),
              $sformatf("%s: engine inverse of VF %0d is %0d, model %0d (allocation %0d)", what, v,
                        (data >> 16) & 'hFFFF, engine_inverse(allocation[v]), allocation[v]));
      end
    end
  endtask

  task automatic case_engine_starve();
    int data;
    int demand [VFS];
    bit keyed_flag [VFS];
    longint allocation [VFS];
    int passes;
    longint enabled_at;
    logic [63:0] word;

    // demand of the first window, drained before the engine runs
    for (int v = 0; v < VFS; v++) if (starve_bytes(v) > 0) post(v % 4, v, starve_bytes(v));
    wait_accepted(6000);
    drain(20000, "engine demand traffic");

    // keyed VFs stay backlogged through both runs, the queue drains one grant in eight cycles
    dma_drain_every = 8;
    for (int v = 0; v < VFS; v++) begin
      if (starve_keyed(v)) begin
        post(v % 4, v, 1048575);
        post((v + 1) % 4, v, 1048575);
      end
    end
    wait_accepted();
    for (int v = 0; v < VFS; v++) model.vf[v].excess_known = 0;

    // doorbells into shard 0 on every host while the first run gathers
    starve_pressure = 1;
    background_running++;
    fork
      begin
        while (starve_pressure) begin
          @(posedge clk);
          for (int h = 0; h < 4; h++) begin
            if (host_queue[h].size() < 2) begin
              int local_index;
              local_index = $urandom_range(vfs_per_shard - 1);
              post(h, vf_of(0, local_index), starve_keyed(vf_of(0, local_index)) ? 64 : 0);
            end
          end
        end
        background_running--;
      end
    join_none

    // first run: stops after a pass that satisfies nobody
    write_register(ADDR_CAPACITY, 120000);
    write_register(ADDR_WINDOW, 16384);
    enabled_at = cycle;
    write_register(ADDR_CONTROL, 1);
    expect_register(ADDR_STATUS, 4, 4, "engine busy");
    data = 0;
    while (data == 0 && cycle - enabled_at < 16384 + 200) begin
      wait_cycles(250);
      read_register(ADDR_WINDOWS, data);
    end
    check(data == 1, $sformatf("%0d engine runs ended %0d cycles after the first started", data, cycle - enabled_at));
    $display("engine run ended by cycle %0d of its window", cycle - enabled_at);
    starve_pressure = 0;
    write_register(ADDR_CAPACITY, 60000);
    foreach (demand[v]) begin
      demand[v] = demand_after(0, starve_bytes(v));
      keyed_flag[v] = starve_keyed(v);
      check(starve_keyed(v) ? model.vf[v].backlog() > 0 : model.vf[v].window_granted == starve_bytes(v),
            $sformatf("bench: VF %0d left its planned state", v));
    end
    water_fill(demand, keyed_flag, 120000, allocation, passes);
    check(passes == 3, $sformatf("model: %0d passes in the first run", passes));
    check_engine_inverses(allocation, 0, "first run");
    check(cycle - enabled_at < 16384, "bench: first run checks overran the window");

    // second run: the smoothed demand decays, all four passes
    while (background_running > 0) @(posedge clk);
    data = 0;
    while (data < 2 && cycle - enabled_at < 2 * 16384 + 200) begin
      wait_cycles(250);
      read_register(ADDR_WINDOWS, data);
    end
    write_register(ADDR_CONTROL, 0);
    $display("second engine run ended by cycle %0d", cycle - enabled_at);
    expect_register(ADDR_WINDOWS, 2, 'hFFFFFFFF, "engine runs");
    expect_register(ADDR_STATUS, 0, 4, "engine idle");
    foreach (demand[v]) begin
      demand[v] = demand_after(demand[v], 0);
      check(starve_keyed(v) ? model.vf[v].backlog() > 0 : model.vf[v].window_granted == starve_bytes(v),
            $sformatf("bench: VF %0d left its planned state", v));
    end
    water_fill(demand, keyed_flag, 60000, allocation, passes);
    check(passes == 4, $sformatf("model: %0d passes in the second run", passes));
    check_engine_inverses(allocation, 1, "second run");

    // usage words after two gathers
    for (int v = 0; v < VFS; v += 3) begin
      if (starve_keyed(v)) begin
        read_word(MEM_USAGE, v, word);
        check(word[54] == 1 && word[52:40] == 4096, $sformatf("usage word of keyed VF %0d 0x%016x", v, word));
      end else if (starve_bytes(v) > 0 || v % 39 == 0) begin
        read_word(MEM_USAGE, v, word);
        check(word[23:0] == 0 && word[39:24] == 16'(demand[v]) && word[54] == 0,
              $sformatf("usage word of VF %0d 0x%016x after two gathers, demand %0d", v, word, demand[v]));
      end
    end

    dma_drain_every = 1;
    drain(40000, "engine starve");
    check_counters("after engine starve");
  endtask

  task automatic case_backlog_overflow();
    int single;
    int low_shard;
    int high_shard;
    logic [63:0] word;

    reset_with_credits_held();
    single = vf_of(4, 12);
    for (int k = 0; k < 8; k++) post(k % 4, single, 1048575);
    wait_accepted();
    wait_cycles(20);
    expect_register(ADDR_ERROR, 0, 3, "ERROR below the limit");
    read_word(MEM_STATE, single, word);
    check(word[22:0] == 8 * 1048575, $sformatf("backlog %0d below the limit", word[22:0]));
    post(0, single, 100);
    wait_accepted();
    wait_cycles(20);
    read_word(MEM_STATE, single, word);
    check(word[22:0] == 23'h7FFFFF, $sformatf("backlog %0d after saturation", word[22:0]));
    expect_register(ADDR_ERROR, 2, 3, "ERROR after saturation");
    expect_register(ADDR_ERROR_VF, single, 'h3FF, "ERROR_VF after saturation");
    write_register(ADDR_ERROR, 2);
    expect_register(ADDR_ERROR, 0, 3, "ERROR after clearing");

    // two shards saturate in one cycle
    low_shard = vf_of(2, 12);
    high_shard = vf_of(5, 12);
    for (int k = 0; k < 8; k++) begin
      post(0, low_shard, 1048575);
      post(1, high_shard, 1048575);
    end
    wait_accepted();
    wait_cycles(20);
    post(2, high_shard, 50);
    post(3, low_shard, 50);
    wait_accepted();
    wait_cycles(20);
    expect_register(ADDR_ERROR, 2, 3, "ERROR after two saturations");
    expect_register(ADDR_ERROR_VF, (low_shard % shards) < (high_shard % shards) ? low_shard : high_shard, 'h3FF,
                    "ERROR_VF after two saturations in one cycle");
    check(model.overflow_count == 3, $sformatf("bench counted %0d saturations", model.overflow_count));

    // the saturated backlogs are still served in 4 KB grants
    dma_budget = 6;
    wait_cycles(60);
    check(grants_since_reset == 6, $sformatf("%0d grants for six credits", grants_since_reset));
    write_register(ADDR_ERROR, 2);
  endtask

  task automatic case_reset_random();
    int data;

    // random inputs on the random start state, both resets held, judging nothing
    current_case = "reset_random";
    judging = 0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    for (int i = 0; i < 40; i++) begin
      @(negedge clk);
      if (host_queue[i % 4].size() < 2) post(i % 4, $urandom_range(VFS - 1), $urandom_range(5000));
      dma_force_return = $urandom_range(1);
    end
    dma_force_return = 0;

    // release, then both resets again at their minimum length, and every register at its reset value
    @(negedge clk);
    for (int h = 0; h < 4; h++) host_queue[h].delete();
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_cycles(3);
    @(negedge clk);
    axi_rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    judging = 1;
    repeat (CORE_RESET_MIN) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_core_ready();
    model.reset(ticks);
    for (int s = 0; s < shards; s++) last_grant_cycle_of_shard[s] = -10;
    wait_cycles(4);
    expect_register(ADDR_ID, ID_VALUE, 'hFFFFFFFF, "ID after reset");
    expect_register(ADDR_CONTROL, 0, 'hFFFFFFFF, "CONTROL after reset");
    expect_register(ADDR_ERROR, 0, 'hFFFFFFFF, "ERROR after reset");
    expect_register(ADDR_WINDOW, 65536, 'hFFFFFFFF, "WINDOW after reset");
    expect_register(ADDR_CAPACITY, 'h8000, 'hFFFFFFFF, "CAPACITY after reset");
    expect_register(ADDR_VTIME, 0, 'hFFFFFFFF, "VTIME after reset");
    expect_register(ADDR_METER_TIME, 0, 'hFFFFFFFF, "METER_TIME after reset");
    expect_register(ADDR_WINDOWS, 0, 'hFFFFFFFF, "WINDOWS after reset");
    check_counters("after a reset from a random state");
    for (int v = 0; v < VFS; v += 97) begin
      logic [63:0] word;
      read_word(MEM_USAGE, v, word);
      check(word == 0, $sformatf("usage word of VF %0d not cleared by the sweep", v));
    end

    // traffic, then core resets of random length in mid-traffic
    liveness_bound = 20000;
    workload_traffic(300, 60);
    drain(4000, "after a reset from a random state");
    check_counters("after traffic from a random state");
    for (int round = 0; round < 3; round++) begin
      fork
        workload_traffic(400, 40);
        begin
          wait_cycles($urandom_range(300, 20));
          core_reset_pulse(CORE_RESET_MIN + $urandom_range(12));
        end
      join
      wait_core_ready();
      drain(4000, "after a core reset in mid-traffic");
    end
    liveness_bound = 0;
  endtask

  // more keys than the first levels of shard 2 hold, so removals compare two valid children below the root
  task automatic case_deep_order();
    int start;
    int a;
    int b;

    reset_with_credits_held();
    for (int k = 0; k < 120; k++) post(k % 4, vf_of(2, k), 64 + ((k * 37) % 32) * 128);
    wait_accepted(4000);
    wait_cycles(WALK_CYCLES + KEY_TO_HEAP_LIMIT + 40);
    start = grant_order.size();
    dma_hold = 0;
    drain(2000, "deep shard");
    check(grant_order.size() - start == 120, $sformatf("%0d grants for 120 keys", grant_order.size() - start));
    for (int i = start + 1; i < grant_order.size(); i++) begin
      a = grant_order[i - 1];
      b = grant_order[i];
      check(!key_before(model.vf[b].key_inprof, model.vf[b].finish_tag, model.vf[a].key_inprof, model.vf[a].finish_tag),
            $sformatf("VF %0d (tag %0d) granted before VF %0d (tag %0d) from a deep shard", a, model.vf[a].finish_tag, b,
                      model.vf[b].finish_tag));
    end
    check_counters("after the deep shard");
  endtask

  // newcomers of shard 3 in sixteen groups of four, spread over the local indices, arrive while the shard is picked
  // every other cycle. Each grant re-keys its VF, so the excess queue stays at its first-key limit and nearly all
  // newcomers are owed. Once the credits stop, the retry scan makes every owed key from the group marks, long
  // before the scrubber could walk past them all
  task automatic case_owed_scan();
    localparam int GROUPS = 16;
    localparam int BUSY = 4;
    int newcomers [$];
    int busy [$];
    int left;
    int late;
    longint held_at;
    longint served_at;
    int key_bound;
    int grant_bound;

    for (int k = 0; k < BUSY; k++) busy.push_back(vf_of(3, k));
    for (int g = 0; g < GROUPS; g++) for (int m = 0; m < 4; m++) newcomers.push_back(vf_of(3, 4 * (2 + 4 * g) + m));

    // busy VFs first
    foreach (busy[i]) post(i % 4, busy[i], 48 * GRANT_MAX);
    wait_accepted();
    wait_cycles(60);
    // the burst
    foreach (newcomers[i]) post(i % 4, newcomers[i], 3 * GRANT_MAX);
    wait_accepted();
    wait_cycles(8);

    // the block spends the credits it holds, sixteen picks at most, one every other cycle. With no pick the heap
    // takes a key every other cycle, so the excess queue falls below its first-key limit within ten cycles more.
    // The scan then gives each member of a marked group a spare slot, faster than the heap takes the owed keys at
    // one in two cycles, and the scrubber's owed slot takes one cycle in eight beside
    key_bound = 2 * 16 + 10 + 2 * newcomers.size() * 9 / 8 + 16;
    // the owed keys start from the virtual time of the last pick, so after the credits return only the keys that
    // tie with them or lie before them go first: each VF's waiting key, and a busy VF's re-key that ties and wins by
    // its lower index. Shard 3 alone is picked every other cycle
    grant_bound = 2 * (newcomers.size() + 2 * BUSY) + GRANT_LATENCY + 16;
    dma_hold = 1;
    held_at = cycle;
    wait_cycles(key_bound);
    dma_hold = 0;

    served_at = -1;
    while (cycle - held_at <= key_bound + grant_bound) begin
      @(posedge clk);
      left = 0;
      foreach (newcomers[i]) if (model.vf[newcomers[i]].grants == 0) left++;
      if (left == 0) begin
        served_at = cycle;
        break;
      end
    end
    $display("FIGURE owed_scan_cycles %0d", served_at < 0 ? -1 : served_at - held_at);
    if (served_at < 0) begin
      late = -1;
      foreach (newcomers[i]) if (late < 0 && model.vf[newcomers[i]].grants == 0) late = newcomers[i];
      fail($sformatf("%0d of %0d newcomers of shard 3 not granted %0d cycles after the credits stopped, first VF %0d",
                     left, newcomers.size(), key_bound + grant_bound, late));
    end
    drain(2 * (48 * BUSY + 3 * newcomers.size()) + 400, "owed scan");
    check_counters("after the owed scan");
  endtask

  // every VF of shard 3 keyed as excess with no credit, one grant each, the older tag at the higher local index. The
  // keys enter one by one from the oldest, slow enough that none is owed, until 255 fill the heap; the key of local
  // index 248 (with four shards), its tag between those of 249 and 247, comes last and waits. The first removal carries
  // it down to the macro levels, where the keys below it have younger tags and lower indices, and the grants must go
  // from the highest local index down in exact heap order
  task automatic case_sift_order();
    int locals [$];
    int start;
    int granted;
    int last;

    reset_with_credits_held();
    last = vfs_per_shard - 8;
    // a 4 KB key's increment is an eighth of its inverse weight
    for (int k = 0; k < vfs_per_shard; k++) set_config(vf_of(3, k), 3, 8 * (256 + 16 * (vfs_per_shard - 1 - k)));
    for (int k = vfs_per_shard - 1; k >= 0; k--) if (k != last) locals.push_back(k);
    locals.push_back(last);

    // a key every four cycles, while the heap takes one every other cycle
    foreach (locals[i]) begin
      post(i % 4, vf_of(3, locals[i]), GRANT_MAX);
      wait_cycles(4);
    end
    wait_accepted();
    wait_cycles(KEY_TO_HEAP_LIMIT);

    start = grant_order.size();
    dma_hold = 0;
    drain(4 * vfs_per_shard, "sift order");
    check(grant_order.size() - start == vfs_per_shard,
          $sformatf("%0d grants for %0d keys", grant_order.size() - start, vfs_per_shard));
    // exact heap order
    for (int i = 0; i < vfs_per_shard && start + i < grant_order.size(); i++) begin
      granted = grant_order[start + i];
      if (granted != vf_of(3, vfs_per_shard - 1 - i)) begin
        fail($sformatf("grant %0d of shard 3 went to VF %0d (local %0d), expected local %0d", i, granted, granted / shards,
                       vfs_per_shard - 1 - i));
        break;
      end
    end
    check_counters("after the sift order");
  endtask

  // last meter time of a VF, from the upper half of its state word
  task automatic read_last_meter(input int vf, output int last);
    int data;
    read_register(memory_address(MEM_STATE, vf, 1), data);
    last = (data >> 22) & 'h3FF;
  endtask

  // zero-byte doorbells into shard 3 from every host, each to another VF than the last
  bit pressure_on = 0;

  task automatic shard_pressure(input int skip);
    int next_local;
    next_local = 0;
    pressure_on = 1;
    background_running++;
    fork
      begin
        while (pressure_on) begin
          @(posedge clk);
          for (int h = 0; h < 4; h++) begin
            if (host_queue[h].size() < 2) begin
              if (next_local == skip) next_local = (next_local + 1) % vfs_per_shard;
              post(h, vf_of(3, next_local), 0);
              next_local = (next_local + 1) % vfs_per_shard;
            end
          end
        end
        background_running--;
      end
    join_none
  endtask

  task automatic doorbell_rate(input int cycles, output int rate);
    longint start_count;
    start_count = doorbells_accepted;
    wait_cycles(cycles);
    rate = int'((doorbells_accepted - start_count) * 1000 / cycles);
  endtask

  // a doorbell in every cycle leaves the scrubber its owed slots and the engine one slot in sixteen cycles
  task automatic case_shard_pressure();
    int probe;
    int last;
    int meter;
    int alone;
    int with_engine;
    int limit;

    probe = vf_of(3, 77);
    tick_interval = 8;
    tick_enable = 1;
    wait_cycles(40);
    shard_pressure(77);
    wait_cycles(200);
    doorbell_rate(1000, alone);
    $display("doorbells per 1000 cycles into one shard: %0d alone", alone);
    check(alone >= 1000 - 1000 / 8 - 8, $sformatf("%0d doorbells per 1000 cycles into a shard with no grant", alone));
    wait_cycles(3800);
    read_last_meter(probe, last);
    read_register(ADDR_METER_TIME, meter);
    limit = (2048 + 200) / tick_interval;
    $display("VF %0d last refreshed %0d ticks before the meter time", probe, (meter - last + 1024) % 1024);
    check(((meter - last + 1024) % 1024) <= limit,
          $sformatf("VF %0d last refreshed at meter time %0d, meter now %0d, more than a scrub walk ago", probe, last,
                    meter & 'h3FF));
    tick_enable = 0;

    // the gather of an engine run waits for owed slots in shard 3
    write_register(ADDR_CAPACITY, 120000);
    write_register(ADDR_WINDOW, 16384);
    write_register(ADDR_CONTROL, 1);
    wait_cycles(300);
    doorbell_rate(1000, with_engine);
    $display("doorbells per 1000 cycles into one shard: %0d during a gather", with_engine);
    check(alone - with_engine <= 1000 / 16 + 8,
          $sformatf("engine gather took %0d of 1000 slots from waiting doorbells", alone - with_engine));
    pressure_on = 0;
    write_register(ADDR_CONTROL, 0);
    while (background_running > 0) @(posedge clk);
    wait_accepted();
    wait_cycles(100);
    check_counters("after shard pressure");
  endtask

  // the first run after a core reset, with the working memories still holding the words of an earlier run;
  // the keyed VFs then share the capacity, and every other VF is satisfied with no demand
  task automatic engine_after_reset(input int keyed [$], input string what);
    int data;
    int demand [VFS];
    bit keyed_flag [VFS];
    longint allocation [VFS];
    int passes;
    longint capacity;
    longint enabled_at;

    capacity = keyed.size() * 4096;
    // the run before the reset leaves every working word known
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        reset_with_credits_held();
        foreach (keyed[i]) post(i % 4, keyed[i], 4 * 4096);
        wait_accepted();
        wait_cycles(40);
      end
      write_register(ADDR_CAPACITY, int'(capacity));
      write_register(ADDR_WINDOW, 16384);
      enabled_at = cycle;
      write_register(ADDR_CONTROL, 1);
      data = 0;
      while (data == 0 && cycle - enabled_at < 16384) begin
        wait_cycles(250);
        read_register(ADDR_WINDOWS, data);
      end
      write_register(ADDR_CONTROL, 0);
      check(data == 1, $sformatf("%s: engine run %0d, %0d runs ended", what, round, data));
    end

    foreach (demand[v]) begin
      demand[v] = 0;
      keyed_flag[v] = model.vf[v].backlog() > 0;
    end
    water_fill(demand, keyed_flag, capacity, allocation, passes);
    check(passes == 2, $sformatf("model: %0d passes after the reset", passes));
    for (int v = 0; v < VFS; v++) begin
      if (keyed_flag[v] || v % 64 == 63 || v % 97 == 0) begin
        read_register(memory_address(MEM_CONFIG, v, 1), data);
        check(((data >> 16) & 'hFFFF) == engine_inverse(allocation[v]),
              $sformatf("%s: engine inverse of VF %0d is %0d, model %0d", what, v, (data >> 16) & 'hFFFF,
                        engine_inverse(allocation[v])));
      end
    end
    dma_hold = 0;
    drain(2000, what);
    check_counters({"after ", what});
  endtask

  // twelve keyed VFs away from the last word of each working memory, which case_engine_last_word covers
  task automatic case_engine_rerun();
    int keyed [$];
    for (int k = 0; k < 12; k++) keyed.push_back(vf_of(k % 4, 10 + k));
    engine_after_reset(keyed, "engine rerun");
  endtask

  // demand of the engine's first run after a core reset, in three groups beside 32 keyed VFs, so that water
  // filling ends at its fourth pass
  function automatic int first_run_demand(int v);
    if (v >= 128 && v < 134) return 1570;
    if (v >= 134 && v < 138) return 2690;
    if (v >= 138 && v < 144) return 2830;
    return 0;
  endfunction

  task automatic case_engine_first_run();
    int data;
    int demand [VFS];
    bit keyed_flag [VFS];
    longint allocation [VFS];
    int passes;
    longint enabled_at;

    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        reset_with_credits_held();
        dma_hold = 0;
        for (int v = 0; v < VFS; v++) if (first_run_demand(v) > 0) post(v % 4, v, 256 * first_run_demand(v));
        wait_accepted(4000);
        drain(20000, "engine first run, demand traffic");
        dma_hold = 1;
        for (int k = 0; k < 32; k++) post(k % 4, 64 + k, 4 * GRANT_MAX);
        wait_accepted();
        wait_cycles(40);
      end
      write_register(ADDR_CAPACITY, 128000);
      write_register(ADDR_WINDOW, 16384);
      enabled_at = cycle;
      write_register(ADDR_CONTROL, 1);
      data = 0;
      while (data == 0 && cycle - enabled_at < 16384) begin
        wait_cycles(250);
        read_register(ADDR_WINDOWS, data);
      end
      write_register(ADDR_CONTROL, 0);
      check(data == 1, $sformatf("engine first run: run %0d, %0d runs ended", round, data));
    end

    foreach (demand[v]) begin
      demand[v] = demand_after(0, model.vf[v].window_granted);
      keyed_flag[v] = model.vf[v].backlog() > 0;
      check(keyed_flag[v] == (v >= 64 && v < 96) && (keyed_flag[v] || demand[v] == first_run_demand(v)),
            $sformatf("bench: VF %0d left its planned state", v));
    end
    water_fill(demand, keyed_flag, 128000, allocation, passes);
    check(passes == 4, $sformatf("model: %0d passes in the first run after the reset", passes));
    for (int v = 0; v < VFS; v++) begin
      if (keyed_flag[v] || demand[v] > 0 || v % 64 == 63 || v % 61 == 0) begin
        read_register(memory_address(MEM_CONFIG, v, 1), data);
        check(((data >> 16) & 'hFFFF) == engine_inverse(allocation[v]),
              $sformatf("engine first run: engine inverse of VF %0d is %0d, model %0d (allocation %0d)", v,
                        (data >> 16) & 'hFFFF, engine_inverse(allocation[v]), allocation[v]));
      end
    end
    dma_hold = 0;
    drain(2000, "engine first run");
    check_counters("after the engine's first run");
  endtask

  // the last VF of each working memory keyed; the first pass reads these words from the earlier run and
  // fails, so this case is listed as a miss and is not among the bench runs
  task automatic case_engine_last_word();
    int keyed [$];
    for (int m = 0; m < 4; m++) keyed.push_back(256 * m + 255);
    engine_after_reset(keyed, "engine last word");
  endtask

  // a run that software stops during its gather by clearing CONTROL bit 0 ends once its requests in flight are
  // acknowledged, well within 200 cycles, and its write-back is dropped, so no run completes and no inverse is written
  task automatic case_engine_stop();
    int keyed [$];
    int data;
    int status;
    int windows;
    longint enabled_at;

    for (int k = 0; k < 12; k++) keyed.push_back(vf_of(k % 4, 20 + k));
    reset_with_credits_held();
    foreach (keyed[i]) post(i % 4, keyed[i], 4 * 4096);
    wait_accepted();
    write_register(ADDR_CAPACITY, keyed.size() * 4096);
    write_register(ADDR_WINDOW, 16384);
    enabled_at = cycle;
    write_register(ADDR_CONTROL, 1);
    status = 0;
    while (((status >> 2) & 1) == 0 && cycle - enabled_at < 2000) read_register(ADDR_STATUS, status);
    check(((status >> 2) & 1) == 1, "engine stop: the engine never turned busy after CONTROL bit 0 was set");

    wait_cycles(100);
    write_register(ADDR_CONTROL, 0);
    wait_cycles(200);
    read_register(ADDR_STATUS, status);
    read_register(ADDR_WINDOWS, windows);
    check(((status >> 2) & 1) == 0, "engine stop: the engine is still busy 200 cycles after CONTROL bit 0 was cleared");
    check(windows == 0, $sformatf("engine stop: %0d runs ended, the stopped run included", windows));
    foreach (keyed[i]) begin
      read_register(memory_address(MEM_CONFIG, keyed[i], 1), data);
      check(((data >> 16) & 'hFFFF) == 0, $sformatf("engine stop: the stopped run wrote inverse %0d for VF %0d",
                                                    (data >> 16) & 'hFFFF, keyed[i]));
    end
    dma_hold = 0;
    drain(2000, "engine stop");
    check_counters("after engine stop");
  endtask

  // a software access to the left child of shard 0's root withdraws that head for one cycle, so one of the single
  // credits swept across the access goes to the head of shard 1
  task automatic case_software_near_head();
    int root_vf;
    int child_vf;
    int rival_vf;
    int data;
    int withdrawn;
    longint previous;
    longint ticks_before;

    reset_with_credits_held();
    root_vf = vf_of(0, 40);
    child_vf = vf_of(0, 1);
    rival_vf = vf_of(1, 5);
    set_config(root_vf, 1, 65535);
    set_config(root_vf, 2, 65535);
    tick_interval = 8;
    ticks_before = ticks;
    tick_enable = 1;
    while (ticks < ticks_before + 2) @(posedge clk);
    post(0, root_vf, 1000000);
    post(1, rival_vf, 1000000);
    wait_cycles(20);
    post(0, child_vf, 1000000);
    wait_accepted();
    wait_cycles(40);

    withdrawn = 0;
    for (int offset = 0; offset < 24; offset++) begin
      previous = grants_seen;
      fork
        read_register(memory_address(MEM_USAGE, child_vf, 0), data);
        begin
          wait_cycles(offset);
          dma_budget = 1;
        end
      join
      while (grants_seen == previous) @(posedge clk);
      if (last_grant_vf == rival_vf) withdrawn++;
      wait_cycles(20);
    end
    tick_enable = 0;
    $display("software accesses below the head: %0d of 24 single credits went to shard 1", withdrawn);
    check(withdrawn > 0, $sformatf("software accesses to VF %0d below the head never withdrew the head", child_vf));
    dma_hold = 0;
    drain(4000, "software near head");
    check_counters("after software near head");
  endtask

  // share of a VF's committed rate over a number of its refills from now, in percent
  task automatic committed_share(input int vf, input int rate, input int burst, input int refills, input string what,
                                 output int figure);
    longint start_ticks;
    longint start_bytes;
    longint window_ticks;
    longint window_bytes;
    start_ticks = ticks_now();
    start_bytes = model.vf[vf].granted;
    while (ticks_now() < start_ticks + refills * (burst / rate)) @(posedge clk);
    window_ticks = ticks_now() - start_ticks;
    window_bytes = model.vf[vf].granted - start_bytes;
    figure = int'(window_bytes * 100 / (longint'(rate) * window_ticks));
    $display("%s: VF %0d received %0d bytes in %0d ticks at %0d bytes per tick, %0d%%", what, vf, window_bytes,
             window_ticks, rate, figure);
  endtask

  // a backlog larger than one doorbell carries
  function automatic void post_backlog(int host, int vf, longint bytes);
    while (bytes > 0) begin
      post(host, vf, bytes > DOORBELL_MAX ? DOORBELL_MAX : int'(bytes));
      bytes -= DOORBELL_MAX;
    end
  endfunction

  // share of a VF's committed rate over a number of scrub walks from now, in percent
  task automatic walk_share(input int vf, input int rate, input int walks, input string what, output int figure);
    longint start_ticks;
    longint start_bytes;
    longint window_ticks;
    longint window_bytes;
    start_ticks = ticks_now();
    start_bytes = model.vf[vf].granted;
    wait_cycles(walks * WALK_CYCLES);
    window_ticks = ticks_now() - start_ticks;
    window_bytes = model.vf[vf].granted - start_bytes;
    check(window_ticks > 0, $sformatf("%s: no meter tick in %0d scrub walks", what, walks));
    figure = window_ticks > 0 ? int'(window_bytes * 100 / (longint'(rate) * window_ticks)) : 0;
    $display("%s: VF %0d received %0d bytes in %0d ticks at %0d bytes per tick, %0d%%", what, vf, window_bytes,
             window_ticks, rate, figure);
  endtask

  // committed-rate VF of the loads below: rate 100 at one tick in four cycles, burst 65,535 and the largest excess
  // inverse, which meets B >= R * W + 2 * len with W = 512 ticks in a walk
  function automatic int committed_vf(int shard);
    return vf_of(shard, vfs_per_shard / 2 + 1);
  endfunction

  task automatic committed_setup(input int vfs [$]);
    check(COMMITTED_BURST >= COMMITTED_RATE * (WALK_CYCLES / 4) + 2 * GRANT_MAX,
          "bench: burst below the committed-rate condition at one tick in four cycles");
    foreach (vfs[i]) begin
      set_config(vfs[i], 1, COMMITTED_RATE);
      set_config(vfs[i], 2, COMMITTED_BURST);
      set_config(vfs[i], 3, 65535);
    end
    tick_exact = 1;
    tick_interval = 4;
    tick_enable = 1;
  endtask

  // the committed-rate VF of a shard whose heap is full of excess keys at the largest inverse, while each other shard
  // holds eight VFs at the smallest inverse and ten with committed rates of their own, so that the VF's shard is
  // seldom picked (design review, item E1)
  task automatic case_rare_pick_rate();
    int shard;
    int committed;
    longint start_cycle;
    longint start_picks;
    longint start_own;
    int figure;

    shard = 1;
    committed = committed_vf(shard);
    for (int k = 0; k < vfs_per_shard; k++) if (vf_of(shard, k) != committed) set_config(vf_of(shard, k), 3, 65535);
    for (int s = 0; s < shards; s++) begin
      if (s == shard) continue;
      for (int k = 8; k < 18; k++) begin
        set_config(vf_of(s, k), 1, 90);
        set_config(vf_of(s, k), 2, 65535);
        set_config(vf_of(s, k), 3, 4096);
      end
    end
    committed_setup('{committed});

    dma_hold = 1;
    post_backlog(0, committed, 4096 * 1900);
    for (int k = 0; k < vfs_per_shard; k++) if (vf_of(shard, k) != committed) post(k % 4, vf_of(shard, k), 4096 * 60);
    for (int s = 0; s < shards; s++) if (s != shard) for (int k = 0; k < 18; k++) post_backlog((s + k) % 4, vf_of(s, k), 4096 * 1900);
    wait_accepted(20000);
    dma_hold = 0;

    // two walks of warm-up, then ten measured
    wait_cycles(2 * WALK_CYCLES);
    start_cycle = cycle;
    start_picks = grants_per_shard[shard];
    start_own = model.vf[committed].grants;
    walk_share(committed, COMMITTED_RATE, 10, "rare picks", figure);
    $display("rare picks: shard %0d granted its other VFs %0d times in %0d cycles", shard,
             grants_per_shard[shard] - start_picks - (model.vf[committed].grants - start_own), cycle - start_cycle);
    $display("FIGURE committed_rate_rare_pick_pct %0d", figure);
    check(figure >= 95, $sformatf("VF %0d received %0d%% of its committed rate in a seldom picked shard", committed, figure));
    tick_enable = 0;
    tick_exact = 0;
  endtask

  // one host keeps two doorbells of idle VFs of a shard waiting at its port, each VF newly backlogged
  bit newcomers_on = 0;

  task automatic newcomer_stream(input int host, input int shard, input int bytes, input int first_local, input int skip);
    newcomers_on = 1;
    background_running++;
    fork
      begin
        int next_local;
        next_local = first_local;
        while (newcomers_on) begin
          @(posedge clk);
          if (host_queue[host].size() < 2) begin
            for (int tries = 0; tries < vfs_per_shard; tries++) begin
              int vf;
              bit waiting;
              vf = vf_of(shard, next_local);
              next_local = next_local + 1 < vfs_per_shard ? next_local + 1 : first_local;
              waiting = 0;
              for (int i = 0; i < host_queue[host].size(); i++) if (host_queue[host][i].vf == vf) waiting = 1;
              if (vf != skip && !waiting && model.vf[vf].backlog() == 0) begin
                post(host, vf, bytes);
                break;
              end
            end
          end
        end
        background_running--;
      end
    join_none
  endtask

  // the committed-rate VF and eight excess VFs are the only backlogged VFs, so their shard is picked every other
  // cycle, while host 3 backlogs idle VFs of the shard one after another (design review, item E2)
  task automatic case_held_queue_rate();
    int shard;
    int committed;
    longint start_cycle;
    longint start_picks;
    longint start_accepted;
    int figure;

    shard = 2;
    committed = committed_vf(shard);
    committed_setup('{committed});

    dma_hold = 1;
    post_backlog(0, committed, 4096 * 1900);
    for (int k = 0; k < 8; k++) post_backlog(k % 3, vf_of(shard, k), 4096 * 1900);
    wait_accepted(8000);
    dma_hold = 0;
    newcomer_stream(3, shard, 4096, 8, committed);

    wait_cycles(2 * WALK_CYCLES);
    start_cycle = cycle;
    start_picks = grants_per_shard[shard];
    start_accepted = doorbells_accepted;
    walk_share(committed, COMMITTED_RATE, 10, "held queue", figure);
    $display("held queue: shard %0d granted %0d times and took %0d doorbells of idle VFs in %0d cycles", shard,
             grants_per_shard[shard] - start_picks, doorbells_accepted - start_accepted, cycle - start_cycle);
    $display("FIGURE committed_rate_held_queue_pct %0d", figure);
    check(figure >= 95, $sformatf("VF %0d received %0d%% of its committed rate beside newly backlogged VFs", committed,
                                  figure));
    newcomers_on = 0;
    while (background_running > 0) @(posedge clk);
    tick_enable = 0;
    tick_exact = 0;
  endtask

  // tokens of a VF that is not keyed; the upper half goes first, so that a scrub between the two writes cannot
  // leave the bucket short of all ones
  task automatic write_tokens(input int vf, input int tokens);
    logic [63:0] word;
    read_word(MEM_STATE, vf, word);
    word[38:23] = 16'(tokens);
    write_register(memory_address(MEM_STATE, vf, 1), int'(word[63:32]), 'h3);
    write_register(memory_address(MEM_STATE, vf, 0), int'(word[31:0]), 'hC);
    model.write_tokens(vf, tokens);
  endtask

  // a VF whose first key is in profile is backlogged in a shard picked every other cycle, right after forty
  // newcomers of that shard, and must be served ahead of the shard's excess keys
  task automatic case_inprof_newcomer();
    int shard;
    int newcomer;
    int waited;
    longint accepted_at;
    longint first_grant;
    longint rivals_before;
    int figure;

    shard = 3;
    newcomer = vf_of(shard, vfs_per_shard - 1);
    for (int s = 0; s < shards; s++) if (s != shard) for (int k = 0; k < 4; k++) set_config(vf_of(s, k), 3, 65535);
    tick_exact = 1;
    tick_interval = 4;
    tick_enable = 1;

    dma_hold = 1;
    for (int k = 0; k < 16; k++) post_backlog(k % 4, vf_of(shard, k), 4096 * 600);
    for (int s = 0; s < shards; s++) if (s != shard) for (int k = 0; k < 4; k++) post_backlog((s + k) % 4, vf_of(s, k), 4096 * 600);
    wait_accepted(8000);
    dma_hold = 0;
    wait_cycles(2000);

    set_config(newcomer, 1, COMMITTED_RATE);
    set_config(newcomer, 2, COMMITTED_BURST);
    set_config(newcomer, 3, 65535);
    write_tokens(newcomer, 65535);
    for (int k = 16; k < 56; k++) post(1, vf_of(shard, k), DOORBELL_MAX);
    wait_cycles(400);

    rivals_before = grants_per_shard[shard];
    post(0, newcomer, 4 * GRANT_MAX);
    waited = 0;
    while (host_queue[0].size() > 0 && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    check(host_queue[0].size() == 0, "port 0 did not take the doorbell of the in-profile newcomer");
    accepted_at = host_accept_cycle[0];
    first_grant = -1;
    while (model.vf[newcomer].backlog() > 0 && cycle - accepted_at < 6000) begin
      @(posedge clk);
      if (first_grant < 0 && model.vf[newcomer].grants > 0) first_grant = last_grant_of_vf[newcomer];
    end
    figure = first_grant < 0 ? int'(cycle - accepted_at) : int'(first_grant - accepted_at);
    $display("in-profile newcomer: VF %0d accepted at cycle %0d, first grant after %0d cycles, %0d of %0d bytes granted, shard %0d granted %0d times meanwhile",
             newcomer, accepted_at, figure, model.vf[newcomer].granted, 4 * GRANT_MAX, shard,
             grants_per_shard[shard] - rivals_before);
    $display("FIGURE inprof_newcomer_wait_cycles %0d", figure);
    check(first_grant >= 0 && figure <= KEY_TO_HEAP_LIMIT,
          $sformatf("in-profile VF %0d first granted %0d cycles after its doorbell", newcomer, figure));
    check(model.vf[newcomer].backlog() == 0 && last_grant_of_vf[newcomer] - accepted_at <= KEY_TO_HEAP_LIMIT,
          $sformatf("in-profile VF %0d keeps %0d of %0d bytes %0d cycles after its doorbell", newcomer,
                    model.vf[newcomer].backlog(), 4 * GRANT_MAX, cycle - accepted_at));
    tick_enable = 0;
    tick_exact = 0;
  endtask

  // four hosts keep backlogging idle VFs of a shard with one burst each, while software fills the bucket of one
  // idle VF with a committed rate after another; a VF whose token write is under way gets no doorbell. With flood
  // set, a port left with nothing to send posts one byte to the next VF of the shard that holds a grant length
  bit bursts_on = 0;
  bit token_write_vf [VFS];
  longint flood_doorbells = 0;

  function automatic bit doorbell_waiting(int vf);
    for (int h = 0; h < 4; h++) foreach (host_queue[h][i]) if (host_queue[h][i].vf == vf) return 1;
    return 0;
  endfunction

  task automatic burst_stream(input int shard, input int bytes, input int skip [$], input bit flood = 0);
    bursts_on = 1;
    background_running += 2;
    fork
      begin
        int next_local;
        int next_flood;
        next_local = 0;
        next_flood = 0;
        while (bursts_on) begin
          @(posedge clk);
          for (int host = 0; host < 4; host++) begin
            bit posted;
            if (!bursts_on || host_queue[host].size() >= 2) continue;
            posted = 0;
            for (int tries = 0; tries < vfs_per_shard; tries++) begin
              int vf;
              vf = vf_of(shard, next_local);
              next_local = (next_local + 1) % vfs_per_shard;
              if (!(vf inside {skip}) && model.vf[vf].backlog() == 0 && !doorbell_waiting(vf) && !token_write_vf[vf]) begin
                post(host, vf, bytes);
                posted = 1;
                break;
              end
            end
            if (!flood || posted || host_queue[host].size() > 0) continue;
            for (int tries = 0; tries < vfs_per_shard; tries++) begin
              int vf;
              vf = vf_of(shard, next_flood);
              next_flood = (next_flood + 1) % vfs_per_shard;
              if (!(vf inside {skip}) && model.vf[vf].backlog() >= GRANT_MAX) begin
                post(host, vf, 1);
                flood_doorbells++;
                break;
              end
            end
          end
        end
        background_running--;
      end
      begin
        int next_local;
        next_local = 0;
        while (bursts_on) begin
          int vf;
          @(posedge clk);
          vf = vf_of(shard, next_local);
          next_local = (next_local + 1) % vfs_per_shard;
          if (!(vf inside {skip}) && model.vf[vf].burst > 0 && model.vf[vf].backlog() == 0 && !doorbell_waiting(vf)) begin
            token_write_vf[vf] = 1;
            write_tokens(vf, 65535);
            token_write_vf[vf] = 0;
          end
        end
        background_running--;
      end
    join_none
  endtask

  // the committed-rate VF of a shard whose other VFs but seven have committed rates of their own, summing with its
  // rate to about 7,050 bytes per tick against the shard's 8,192, and come in profile in bursts of eight grants,
  // while each other shard holds eight excess VFs at the smallest inverse
  task automatic case_inprof_burst_rate();
    int shard;
    int committed;
    int burst_rate;
    longint start_cycle;
    longint start_picks;
    longint start_own;
    longint last_own;
    longint longest_gap;
    bit measuring;
    int figure;

    shard = 3;
    committed = committed_vf(shard);
    burst_rate = shards == 4 ? 28 : 58;

    // local VFs 0 to 6 keep the cleared configuration
    for (int k = 7; k < vfs_per_shard; k++) begin
      if (vf_of(shard, k) == committed) continue;
      set_config(vf_of(shard, k), 0, 4096);
      set_config(vf_of(shard, k), 1, burst_rate);
      set_config(vf_of(shard, k), 2, 65535);
      set_config(vf_of(shard, k), 3, 65535);
      write_tokens(vf_of(shard, k), 65535);
    end
    for (int s = 0; s < shards; s++) if (s != shard) for (int k = 0; k < 8; k++) set_config(vf_of(s, k), 3, 256);
    committed_setup('{committed});

    dma_hold = 1;
    post_backlog(0, committed, 4096 * 1900);
    for (int s = 0; s < shards; s++) if (s != shard) for (int k = 0; k < 8; k++) post_backlog((s + k) % 4, vf_of(s, k), 4096 * 1900);
    wait_accepted(20000);
    dma_hold = 0;
    burst_stream(shard, 8 * GRANT_MAX, '{committed});

    // two walks of warm-up, then ten measured
    wait_cycles(2 * WALK_CYCLES);
    start_cycle = cycle;
    start_picks = grants_per_shard[shard];
    start_own = model.vf[committed].grants;
    longest_gap = 0;
    measuring = 1;
    fork
      begin
        walk_share(committed, COMMITTED_RATE, 10, "in-profile bursts", figure);
        measuring = 0;
      end
      begin
        last_own = start_cycle;
        while (measuring) begin
          @(posedge clk);
          if (grant_valid && int'(grant_vf) == committed) last_own = cycle;
          if (cycle - last_own > longest_gap) longest_gap = cycle - last_own;
        end
      end
    join
    $display("in-profile bursts: VF %0d went %0d cycles without a grant at most, shard %0d granted its other VFs %0d times in %0d cycles",
             committed, longest_gap, shard,
             grants_per_shard[shard] - start_picks - (model.vf[committed].grants - start_own), cycle - start_cycle);
    $display("FIGURE committed_rate_inprof_burst_pct %0d", figure);
    check(figure >= 95, $sformatf("VF %0d received %0d%% of its committed rate beside VFs in profile in bursts",
                                  committed, figure));
    bursts_on = 0;
    while (background_running > 0) @(posedge clk);
    tick_enable = 0;
    tick_exact = 0;
  endtask

  // shares of several VFs' committed rate over the same scrub walks, in percent, and each VF's longest run of cycles
  // without a grant
  task automatic walk_shares(input int vfs [$], input int rate, input int walks, input string what, output int shares [$],
                             output longint gaps [$]);
    longint start_cycle;
    longint start_ticks;
    longint start_bytes [$];
    longint window_ticks;
    longint window_bytes;

    start_cycle = cycle;
    start_ticks = ticks_now();
    foreach (vfs[i]) begin
      start_bytes.push_back(model.vf[vfs[i]].granted);
      gaps.push_back(0);
    end
    repeat (walks * WALK_CYCLES) begin
      @(posedge clk);
      foreach (vfs[i]) gaps[i] = larger(gaps[i], cycle - larger(start_cycle, last_grant_of_vf[vfs[i]]));
    end
    window_ticks = ticks_now() - start_ticks;
    check(window_ticks > 0, $sformatf("%s: no meter tick in %0d scrub walks", what, walks));

    foreach (vfs[i]) begin
      window_bytes = model.vf[vfs[i]].granted - start_bytes[i];
      shares.push_back(window_ticks > 0 ? int'(window_bytes * 100 / (longint'(rate) * window_ticks)) : 0);
      $display("%s: VF %0d received %0d bytes in %0d ticks at %0d bytes per tick, %0d%%, %0d cycles without a grant at most",
               what, vfs[i], window_bytes, window_ticks, rate, shares[i], gaps[i]);
    end
  endtask

  // eight committed-rate VFs spread over one shard whose other VFs but eight have committed rates of their own,
  // summing to about 6,800 bytes per tick against the shard's 8,192, and come in profile in bursts of eight grants,
  // while each other shard holds eight excess VFs at the smallest inverse
  task automatic case_inprof_many_rate();
    int shard;
    int committed [$];
    int burst_rate;
    int shares [$];
    longint gaps [$];
    int least;
    int longest;
    longint start_cycle;
    longint start_picks;
    longint start_own;
    longint own;
    int figure;

    shard = 3;
    burst_rate = shards == 4 ? 25 : 55;
    for (int k = 0; k < 8; k++) committed.push_back(vf_of(shard, vfs_per_shard / 2 + 1 + k * vfs_per_shard / 16));

    // local VFs 0 to 7 keep the cleared configuration
    for (int k = 8; k < vfs_per_shard; k++) begin
      if (vf_of(shard, k) inside {committed}) continue;
      set_config(vf_of(shard, k), 0, 4096);
      set_config(vf_of(shard, k), 1, burst_rate);
      set_config(vf_of(shard, k), 2, 65535);
      set_config(vf_of(shard, k), 3, 65535);
      write_tokens(vf_of(shard, k), 65535);
    end
    for (int s = 0; s < shards; s++) if (s != shard) for (int k = 0; k < 8; k++) set_config(vf_of(s, k), 3, 256);
    committed_setup(committed);
    dma_entries = 255;

    dma_hold = 1;
    foreach (committed[i]) post_backlog(0, committed[i], 4096 * 1900);
    for (int s = 0; s < shards; s++) if (s != shard) for (int k = 0; k < 8; k++) post_backlog((s + k) % 4, vf_of(s, k), 4096 * 1900);
    wait_accepted(20000);
    dma_hold = 0;
    burst_stream(shard, 8 * GRANT_MAX, committed);

    // two walks of warm-up, then ten measured
    wait_cycles(2 * WALK_CYCLES);
    start_cycle = cycle;
    start_picks = grants_per_shard[shard];
    start_own = 0;
    foreach (committed[i]) start_own += model.vf[committed[i]].grants;
    walk_shares(committed, COMMITTED_RATE, 10, "in-profile many", shares, gaps);
    own = 0;
    foreach (committed[i]) own += model.vf[committed[i]].grants;
    least = 0;
    longest = 0;
    foreach (committed[i]) begin
      if (shares[i] < shares[least]) least = i;
      if (gaps[i] > gaps[longest]) longest = i;
    end
    figure = shares[least];
    $display("in-profile many: least share VF %0d, longest gap %0d cycles of VF %0d, shard %0d granted its other VFs %0d times in %0d cycles",
             committed[least], gaps[longest], committed[longest], shard,
             grants_per_shard[shard] - start_picks - (own - start_own), cycle - start_cycle);
    $display("FIGURE committed_rate_inprof_many_pct %0d", figure);
    check(figure >= 95, $sformatf("VF %0d received %0d%% of its committed rate beside seven more and VFs in profile in bursts",
                                  committed[least], figure));
    bursts_on = 0;
    while (background_running > 0) @(posedge clk);
    tick_enable = 0;
    tick_exact = 0;
  endtask

  // the load of inprof_burst_rate, and a port that has nothing to send posts one byte to a backlogged VF of the
  // shard, so that a doorbell waits for nearly every RMW slot that a grant leaves free
  task automatic case_doorbell_flood_rate();
    int shard;
    int committed;
    int burst_rate;
    int shares [$];
    longint gaps [$];
    longint start_cycle;
    longint start_picks;
    longint start_own;
    longint start_flood;
    int figure;

    shard = 3;
    committed = committed_vf(shard);
    burst_rate = shards == 4 ? 28 : 58;

    // local VFs 0 to 6 keep the cleared configuration
    for (int k = 7; k < vfs_per_shard; k++) begin
      if (vf_of(shard, k) == committed) continue;
      set_config(vf_of(shard, k), 0, 4096);
      set_config(vf_of(shard, k), 1, burst_rate);
      set_config(vf_of(shard, k), 2, 65535);
      set_config(vf_of(shard, k), 3, 65535);
      write_tokens(vf_of(shard, k), 65535);
    end
    for (int s = 0; s < shards; s++) if (s != shard) for (int k = 0; k < 8; k++) set_config(vf_of(s, k), 3, 256);
    committed_setup('{committed});
    dma_entries = 255;

    dma_hold = 1;
    post_backlog(0, committed, 4096 * 1900);
    for (int s = 0; s < shards; s++) if (s != shard) for (int k = 0; k < 8; k++) post_backlog((s + k) % 4, vf_of(s, k), 4096 * 1900);
    wait_accepted(20000);
    dma_hold = 0;

    burst_stream(shard, 8 * GRANT_MAX, '{committed}, 1);

    // two walks of warm-up, then ten measured
    wait_cycles(2 * WALK_CYCLES);
    start_cycle = cycle;
    start_picks = grants_per_shard[shard];
    start_own = model.vf[committed].grants;
    start_flood = flood_doorbells;
    walk_shares('{committed}, COMMITTED_RATE, 10, "doorbell flood", shares, gaps);
    figure = shares[0];
    $display("doorbell flood: %0d one-byte doorbells, shard %0d granted its other VFs %0d times in %0d cycles",
             flood_doorbells - start_flood, shard,
             grants_per_shard[shard] - start_picks - (model.vf[committed].grants - start_own), cycle - start_cycle);
    $display("FIGURE committed_rate_doorbell_flood_pct %0d", figure);
    check(figure >= 95, $sformatf("VF %0d received %0d%% of its committed rate beside a doorbell in every free slot",
                                  committed, figure));
    bursts_on = 0;
    while (background_running > 0) @(posedge clk);
    tick_enable = 0;
    tick_exact = 0;
  endtask

  // nine VFs of one shard take the doorbells at the head of every port, then every other shard gets doorbells on the
  // same ports. The busy shard takes a doorbell in every cycle whose RMW slot no grant or owed scrub takes, at least
  // three cycles in eight, so its 72 doorbells pass in about 200 cycles, and each other shard's doorbells at the same
  // rate after them; 1,024 cycles leave a margin of more than two
  task automatic case_busy_shard_intake();
    int shard;
    int port;
    int taken;
    longint posted_at;
    longint start_grants;
    int figure;

    shard = 1;
    port = 0;
    for (int round = 0; round < 8; round++) begin
      for (int k = 0; k < 9; k++) begin
        post(port % 4, vf_of(shard, k), DOORBELL_MAX);
        port++;
      end
    end
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < shards; s++) begin
        if (s == shard) continue;
        for (int k = 0; k < 8; k++) begin
          post(port % 4, vf_of(s, k), DOORBELL_MAX);
          port++;
        end
      end
    end
    posted_at = cycle;

    taken = 0;
    while (taken < 16 * (shards - 1) && cycle - posted_at < INTAKE_LIMIT) begin
      @(posedge clk);
      taken = 0;
      for (int s = 0; s < shards; s++) if (s != shard) for (int k = 0; k < 8; k++) taken += model.vf[vf_of(s, k)].doorbells.size();
    end
    $display("busy shard: %0d of %0d doorbells of the other shards taken in %0d cycles", taken, 16 * (shards - 1),
             cycle - posted_at);
    $display("FIGURE busy_shard_intake_cycles %0d", cycle - posted_at);
    check(taken == 16 * (shards - 1), $sformatf("%0d of %0d doorbells of the other shards taken in %0d cycles behind a busy shard",
                                                taken, 16 * (shards - 1), INTAKE_LIMIT));

    wait_cycles(100);
    start_grants = grants_seen;
    wait_cycles(2000);
    figure = int'((grants_seen - start_grants) * 1000 / 2000);
    $display("FIGURE busy_shard_grants_per_kcycle %0d", figure);
    check(figure >= 1000, $sformatf("%0d grants per 1000 cycles with backlog in every shard beside a busy one", figure));
  endtask

  // a shard picked every other cycle gets newcomers whose first keys are owed, then three rounds of doorbells to its
  // committed VFs, whose in-profile keys are owed too, and last a doorbell at the head of each port with doorbells
  // of idle VFs of the other shards behind. With others set, four excess VFs of each other shard fill the cycles
  // between its picks
  task automatic busy_shard_load(input int shard, input bit others, output longint last_post);
    int committed [$];
    int port;

    reset_with_credits_held();
    dma_entries = 255;
    watched.delete();

    // local VFs 0 to 15 keep the cleared configuration, inverse 256 and no committed rate
    for (int k = 1; k <= 8; k++) committed.push_back(vf_of(shard, vfs_per_shard - k));
    if (others) for (int s = 0; s < shards; s++) if (s != shard) for (int k = 0; k < 4; k++) set_config(vf_of(s, k), 3, 65535);
    foreach (committed[i]) begin
      set_config(committed[i], 1, COMMITTED_RATE);
      set_config(committed[i], 2, COMMITTED_BURST);
      set_config(committed[i], 3, 65535);
      write_tokens(committed[i], 65535);
    end

    for (int k = 0; k < 16; k++) post_backlog(k % 4, vf_of(shard, k), 4096 * 600);
    if (others) for (int s = 0; s < shards; s++) if (s != shard) for (int k = 0; k < 4; k++) post_backlog((s + k) % 4, vf_of(s, k), 4096 * 600);
    wait_accepted(8000);
    dma_hold = 0;
    wait_cycles(2000);

    // newcomers
    for (int k = 16; k < 40; k++) post(k % 4, vf_of(shard, k), DOORBELL_MAX);
    wait_cycles(400);

    // committed rounds
    for (int round = 0; round < 3; round++) begin
      foreach (committed[i]) post_watched(i % 4, committed[i], 4 * GRANT_MAX);
      wait_cycles(200);
    end

    // the shard at the head of every port, idle VFs of the others behind
    for (int h = 0; h < 4; h++) post_watched(h, vf_of(shard, h), GRANT_MAX);
    port = 0;
    for (int s = 0; s < shards; s++) begin
      if (s == shard) continue;
      for (int k = 8; k < 12; k++) begin
        post_watched(port % 4, vf_of(s, k), 64 * GRANT_MAX);
        port++;
      end
    end
    last_post = cycle;
  endtask

  // the busy-shard load with backlog in every shard. Each doorbell of the committed rounds and of the last step must
  // leave its port within BUSY_DOORBELL_WAIT_LIMIT
  task automatic case_busy_shard_doorbells();
    int shard;
    longint start;
    longint waits [$];
    longint worst_own;
    longint worst_other;
    int worst;
    int late;
    int taken;

    shard = 2;
    busy_shard_load(shard, 1, start);
    taken = 0;
    while (taken < watched.size() && cycle - start < 10000) begin
      @(posedge clk);
      taken = 0;
      foreach (watched[i]) if (watched[i].taken >= 0) taken++;
    end

    foreach (watched[i]) waits.push_back((watched[i].taken >= 0 ? watched[i].taken : cycle) - watched[i].posted);
    worst = 0;
    late = 0;
    worst_own = 0;
    worst_other = 0;
    foreach (waits[i]) begin
      if (waits[i] > BUSY_DOORBELL_WAIT_LIMIT) late++;
      if (waits[i] > waits[worst]) worst = i;
      if (watched[i].vf % shards == shard) begin
        if (waits[i] > worst_own) worst_own = waits[i];
      end else if (waits[i] > worst_other) begin
        worst_other = waits[i];
      end
    end
    $display("busy shard doorbells: %0d of %0d transferred, longest wait %0d cycles to the busy shard and %0d to the others",
             taken, watched.size(), worst_own, worst_other);
    $display("FIGURE busy_shard_doorbell_wait_cycles %0d", waits[worst]);
    check(late == 0, $sformatf("%0d of %0d doorbells waited more than %0d cycles at their ports, the longest %0d cycles to VF %0d at port %0d",
                               late, watched.size(), BUSY_DOORBELL_WAIT_LIMIT, waits[worst], watched[worst].vf,
                               watched[worst].host));
  endtask

  // the busy-shard load with no backlog in the other shards but what their last doorbells start. From the first
  // grant of those VFs on, the block must grant one per cycle while one of the other shards holds three or more of
  // them backlogged (specification, section Throughput). With none of them granted, the whole window counts
  task automatic case_busy_shard_doorbells_idle_others();
    int shard;
    int vfs [$];
    longint start;
    longint start_grants;
    longint previous_grants;
    longint span_cycles;
    longint span_grants;
    longint granted;
    longint posted;
    bit started;
    bit counting;
    int taken;
    int figure;

    shard = 2;
    busy_shard_load(shard, 0, start);
    for (int s = 0; s < shards; s++) if (s != shard) for (int k = 8; k < 12; k++) vfs.push_back(vf_of(s, k));
    posted = longint'(vfs.size()) * 64 * GRANT_MAX;

    // counts read between the edges, once the grant monitor has seen the edge's grant; a cycle counts if the
    // backlog before its edge qualifies
    @(negedge clk);
    start_grants = grants_seen;
    previous_grants = grants_seen;
    span_cycles = 0;
    span_grants = 0;
    started = 0;
    counting = 0;
    granted = 0;
    repeat (4000) begin
      int backlogged [MAX_SHARDS];
      @(negedge clk);
      if (counting) begin
        span_cycles++;
        span_grants += grants_seen - previous_grants;
      end
      previous_grants = grants_seen;
      granted = 0;
      foreach (backlogged[s]) backlogged[s] = 0;
      foreach (vfs[i]) begin
        granted += model.vf[vfs[i]].granted;
        if (model.vf[vfs[i]].grants > 0) started = 1;
        if (model.vf[vfs[i]].backlog() > 0) backlogged[vfs[i] % shards]++;
      end
      counting = 0;
      foreach (backlogged[s]) if (started && backlogged[s] >= 3) counting = 1;
    end
    if (span_cycles == 0) begin
      span_cycles = 4000;
      span_grants = grants_seen - start_grants;
    end
    figure = int'(span_grants * 1000 / span_cycles);

    taken = 0;
    foreach (watched[i]) if (watched[i].taken >= 0) taken++;
    $display("busy shard, idle others: %0d of %0d bytes of the other shards granted, %0d of %0d doorbells transferred, %0d grants in %0d cycles of their backlog",
             granted, posted, taken, watched.size(), span_grants, span_cycles);
    $display("FIGURE busy_shard_window_grants %0d", grants_seen - start_grants);
    $display("FIGURE busy_shard_new_backlog_grants_per_kcycle %0d", figure);
    check(granted == posted, $sformatf("%0d of %0d bytes posted to idle VFs of the other shards granted in 4000 cycles",
                                       granted, posted));
    check(figure >= 1000, $sformatf("%0d grants per 1000 cycles with new backlog in the other shards", figure));
  endtask

  // review item E5: nine VFs of shard 2 with committed rates are promoted while credits are held, so that each is
  // paired, then shards 2 and 3 with 100 excess keys each are picked in turn while the buckets refill. A FIFO that
  // overflows loses or repeats a key, which the model refuses as a grant beyond a backlog or the drain finds as
  // bytes left. The frozen design leaves equal keys in any order, so ties are not judged here
  task automatic case_paired_queue_overflow();
    int paired;
    int errors_before;
    bit overflow;
    longint start_cycle;
    longint start_grants;
    longint committed_grants;
    logic [63:0] word;

    model.ties_by_index = 0;
    errors_before = errors;
    for (int k = 1; k <= 9; k++) begin
      set_config(vf_of(2, k), 1, 120);
      set_config(vf_of(2, k), 2, 65535);
      set_config(vf_of(2, k), 3, 65535);
    end
    tick_interval = 5;
    tick_enable = 1;
    dma_hold = 1;
    for (int k = 1; k <= 9; k++) post(k % 4, vf_of(2, k), 128 * GRANT_MAX);
    wait_accepted();
    wait_cycles(40);

    // the other keys after theirs, since a burst of newcomers leaves some owed until a scrub, which could key these
    // nine in profile once their buckets fill
    for (int s = 2; s < 4; s++) for (int k = 20; k < 120; k++) post(k % 4, vf_of(s, k), 64 * GRANT_MAX);
    wait_accepted(4000);

    // two scrub walks once the buckets cover a grant length
    while (ticks_now() < GRANT_MAX / 120 + 2 * 2048 / 5 + 16) @(posedge clk);
    paired = 0;
    for (int k = 1; k <= 9; k++) begin
      read_word(MEM_USAGE, vf_of(2, k), word);
      if (word[55]) paired++;
    end
    $display("paired queue: %0d of nine VFs paired before the credits flow", paired);

    start_cycle = cycle;
    start_grants = grants_per_shard[2];
    committed_grants = 0;
    for (int k = 1; k <= 9; k++) committed_grants -= model.vf[vf_of(2, k)].grants;
    dma_hold = 0;
    wait_cycles(12000);
    for (int k = 1; k <= 9; k++) committed_grants += model.vf[vf_of(2, k)].grants;
    $display("paired queue: shard 2 granted %0d times in %0d cycles, %0d of them to the nine VFs",
             grants_per_shard[2] - start_grants, cycle - start_cycle, committed_grants);
    tick_enable = 0;
    drain(40000, "paired queue");
    overflow = errors != errors_before;
    $display("FIGURE e5_fifo_overflow %0d", overflow);
    check(paired == 9, $sformatf("%0d of nine VFs paired before the credits flowed", paired));
    model.ties_by_index = 1;
    check_counters("after the paired queue");
  endtask

  task automatic run_case(input string name);
    ticks_at_case = ticks;
    case (name)
      "workload": case_workload();
      "one_shard": case_one_shard();
      "idle_latency": case_idle_latency();
      "insert_burst": case_insert_burst();
      "owed_scan": case_owed_scan();
      "vtime_classes": case_vtime_classes();
      "long_wait": case_long_wait();
      "credit_reset": case_credit_reset();
      "axi_resets": case_axi_resets();
      "back_to_back": case_back_to_back();
      "credit_starve": case_credit_starve();
      "len_fixed": case_len_fixed();
      "inverse_range": case_inverse_range();
      "stale_tag": case_stale_tag();
      "axi_under_load": case_axi_under_load();
      "axi_one_response": case_axi_one_response();
      "axi_reset_held_write": case_axi_reset_held_write();
      "axi_reset_in_core": case_axi_reset_in_core();
      "axi_core_reset_handshake": case_axi_core_reset_handshake();
      "core_reset_handshake": case_core_reset_handshake();
      "reset_in_transfer": case_reset_in_transfer();
      "promote_excess": case_promote_excess();
      "paired_inprof_first": case_paired_inprof_first();
      "paired_excess_first": case_paired_excess_first();
      "paired_refill": case_paired_refill();
      "promote_full_heap": case_promote_full_heap();
      "promote_queue_bound": case_promote_queue_bound();
      "heap_tag_order": case_heap_tag_order();
      "sift_order": case_sift_order();
      "promote_refused": case_promote_refused();
      "grant_beyond_backlog": case_grant_beyond_backlog();
      "usage_bits": case_usage_bits();
      "floor_hold": case_floor_hold();
      "shard_drift": case_shard_drift();
      "bin_walk": case_bin_walk();
      "committed_rate": case_committed_rate();
      "drift_wrap": case_drift_wrap();
      "engine_starve": case_engine_starve();
      "backlog_overflow": case_backlog_overflow();
      "deep_order": case_deep_order();
      "tied_tags": case_tied_tags();
      "shard_pressure": case_shard_pressure();
      "engine_rerun": case_engine_rerun();
      "engine_first_run": case_engine_first_run();
      "engine_last_word": case_engine_last_word();
      "engine_stop": case_engine_stop();
      "software_near_head": case_software_near_head();
      "rare_pick_rate": case_rare_pick_rate();
      "held_queue_rate": case_held_queue_rate();
      "inprof_burst_rate": case_inprof_burst_rate();
      "inprof_many_rate": case_inprof_many_rate();
      "doorbell_flood_rate": case_doorbell_flood_rate();
      "paired_queue_overflow": case_paired_queue_overflow();
      "inprof_newcomer": case_inprof_newcomer();
      "busy_shard_intake": case_busy_shard_intake();
      "busy_shard_doorbells": case_busy_shard_doorbells();
      "busy_shard_doorbells_idle_others": case_busy_shard_doorbells_idle_others();
      default: fail($sformatf("unknown case %s", name));
    endcase
  endtask

  // case dispatch
  string tests;
  string names [$];
  longint watchdog_limit;

  initial begin
    int seed;
    string name;

    model = new();
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", tests)) tests = "workload";
    for (int s = 0; s < MAX_SHARDS; s++) begin
      grants_per_shard[s] = 0;
      last_grant_cycle_of_shard[s] = -10;
    end
    name = "";
    for (int i = 0; i < tests.len(); i++) begin
      if (tests[i] == ",") begin
        names.push_back(name);
        name = "";
      end else begin
        name = {name, string'(tests[i])};
      end
    end
    if (name != "") names.push_back(name);

    if (names.size() == 1 && names[0] == "reset_random") begin
      case_reset_random();
    end else begin
      rst_n = 1'b0;
      axi_rst_n = 1'b0;
      judging = 1;
      full_reset();
      foreach (names[i]) begin
        current_case = names[i];
        run_case(names[i]);
        if (i + 1 < names.size()) full_reset();
      end
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    $finish;
  end

  initial begin
    watchdog_limit = 400000;
    void'($value$plusargs("watchdog=%d", watchdog_limit));
    wait (cycle >= watchdog_limit);
    $display("BENCH FAIL watchdog after %0d cycles in case %s", cycle, current_case);
    $finish;
  end

endmodule
