module iba_maxmin
  import iba_pkg::*;
#(
  parameter int SHARDS = 4,
  localparam int LOCAL_BITS = local_bits(SHARDS),
  localparam int SHARD_BITS = $clog2(SHARDS)
) (
  input  logic                              clk,
  input  logic                              rst,
  // raw port reset, read only by the assertions
  input  logic                              port_rst_n,
  input  logic                              scan_en,

  input  logic                              engine_enable,
  input  logic [31:0]                       window_length,
  input  logic [23:0]                       capacity,
  output logic                              busy,
  output logic [31:0]                       windows,

  output logic [SHARDS-1:0]                 gather_req,
  output logic [SHARDS-1:0][LOCAL_BITS-1:0] gather_vf,
  input  logic [SHARDS-1:0]                 gather_ack,
  input  logic [SHARDS-1:0][15:0]           gather_demand,
  input  logic [SHARDS-1:0]                 gather_keyed,

  output logic [SHARDS-1:0]                 write_req,
  output logic [SHARDS-1:0][LOCAL_BITS-1:0] write_vf,
  output logic [SHARDS-1:0][15:0]           write_inverse,
  input  logic [SHARDS-1:0]                 write_ack
);

  localparam int LANES = 4;
  localparam logic [31:0] WINDOW_MINIMUM = 32'd16384;
  localparam logic [10:0] ALL_VFS = 11'd1024;

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_GATHER,
    ENGINE_LEVEL,
    ENGINE_DIVIDE,
    ENGINE_SCAN,
    ENGINE_EVALUATE,
    ENGINE_WRITEBACK,
    ENGINE_STOP
  } engine_state_t;

  typedef enum logic [3:0] {
    LANE_IDLE,
    LANE_REQUEST,
    LANE_WAIT,
    LANE_READ,
    LANE_READ_WAIT,
    LANE_READ_DATA,
    LANE_ALLOCATE,
    LANE_DIVIDE,
    LANE_DONE
  } lane_state_t;

  engine_state_t state;

  // window counter, not gated
  logic [31:0] window_limit;
  logic [31:0] window_count;
  logic        window_elapsed;
  logic        first_run;
  logic        low_full;
  logic        run_end;
  logic        start;

  // the end is registered one count early, so elapsed is a flop and a new WINDOW value counts from the next cycle
  logic [31:0] window_penultimate;

  assign window_limit = (window_length < WINDOW_MINIMUM) ? WINDOW_MINIMUM : window_length;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_penultimate <= WINDOW_MINIMUM - 32'd2;
    end else begin
      window_penultimate <= window_limit - 32'd2;
    end
  end

  // a run starts when the bit is set, then once per window, each only after the last write-back
  assign start = engine_enable & ~busy & (first_run | window_elapsed);

  always_ff @(posedge clk) begin
    if (rst) begin
      first_run <= 1'b1;
    end else if (!engine_enable) begin
      first_run <= 1'b1;
    end else if (start) begin
      first_run <= 1'b0;
    end
  end

  // count split in halves, the carry into the upper half decoded a cycle ahead
  always_ff @(posedge clk) begin
    if (rst) begin
      window_count <= '0;
      window_elapsed <= 1'b0;
      low_full <= 1'b0;
    end else if (start) begin
      window_count <= '0;
      window_elapsed <= 1'b0;
      low_full <= 1'b0;
    end else if (engine_enable && !window_elapsed) begin
      window_count[15:0] <= window_count[15:0] + 16'd1;
      low_full <= window_count[15:0] == 16'hfffe;
      if (low_full) begin
        window_count[31:16] <= window_count[31:16] + 16'd1;
      end
      window_elapsed <= window_count >= window_penultimate;
    end
  end

  // engine clock runs only through a run and in reset
  logic engine_clk;
  logic gate_enable;

  assign gate_enable = rst | start | busy;

  iba_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  assign busy = state != ENGINE_IDLE;

  // clearing the bit drops the run, once the shard requests in flight are acknowledged
  logic stopping;

  assign stopping = busy & (~engine_enable | (state == ENGINE_STOP));

  // lanes, one per working memory; lane m holds VFs 256*m to 256*m+255
  lane_state_t [LANES-1:0]            lane_state;
  logic [LANES-1:0][7:0]              lane_address;
  logic [LANES-1:0][SHARD_BITS-1:0]   lane_shard;
  logic [LANES-1:0][LOCAL_BITS-1:0]   lane_local;
  logic [LANES-1:0]                   lane_complete;
  logic [LANES-1:0][16:0]             lane_word;
  logic [LANES-1:0][15:0]             lane_inverse;
  logic [LANES-1:0]                   lane_last;

  always_comb begin
    for (int m = 0; m < LANES; m++) begin
      logic [9:0] vf;
      vf = {2'(m), lane_address[m]};
      lane_shard[m] = vf[SHARD_BITS-1:0];
      lane_local[m] = vf[VF_BITS-1:SHARD_BITS];
      lane_last[m] = lane_address[m] == 8'd255;
    end
  end

  // shard ports, one request in flight per shard
  logic [SHARDS-1:0]                  port_busy;
  logic [SHARDS-1:0][1:0]             port_owner;
  logic [SHARDS-1:0]                  port_ack;
  logic [SHARDS-1:0][LOCAL_BITS-1:0]  port_vf;
  logic [SHARDS-1:0][LANES-1:0]       port_take;
  logic [SHARDS-1:0][16:0]            port_data;
  logic [LANES-1:0]                   lane_outstanding;

  always_comb begin
    for (int s = 0; s < SHARDS; s++) begin
      logic taken;
      port_ack[s] = port_busy[s] & (gather_ack[s] | write_ack[s]);
      port_take[s] = '0;
      taken = 1'b0;
      for (int m = 0; m < LANES; m++) begin
        if (!port_busy[s] && !taken && !stopping && lane_state[m] == LANE_REQUEST && !lane_outstanding[m] &&
            lane_shard[m] == SHARD_BITS'(s)) begin
          port_take[s][m] = 1'b1;
          taken = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int m = 0; m < LANES; m++) begin
      lane_complete[m] = 1'b0;
      for (int s = 0; s < SHARDS; s++) begin
        lane_complete[m] = lane_complete[m] | (port_ack[s] & (port_owner[s] == 2'(m)));
      end
    end
  end

  assign gather_vf = port_vf;
  assign write_vf = port_vf;

  // gather results are registered where they arrive, and written to the working memory a cycle later
  always_ff @(posedge engine_clk) begin
    for (int s = 0; s < SHARDS; s++) begin
      if (gather_ack[s]) begin
        port_data[s] <= {gather_keyed[s], gather_demand[s]};
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      port_busy <= '0;
      port_owner <= '0;
      port_vf <= '0;
      gather_req <= '0;
      write_req <= '0;
      write_inverse <= '0;
    end else begin
      for (int s = 0; s < SHARDS; s++) begin
        if (port_ack[s]) begin
          port_busy[s] <= 1'b0;
          gather_req[s] <= 1'b0;
          write_req[s] <= 1'b0;
        end else if (port_take[s] != '0) begin
          port_busy[s] <= 1'b1;
          gather_req[s] <= state == ENGINE_GATHER;
          write_req[s] <= state == ENGINE_WRITEBACK;
          for (int m = 0; m < LANES; m++) begin
            if (port_take[s][m]) begin
              port_owner[s] <= 2'(m);
              port_vf[s] <= lane_local[m];
              write_inverse[s] <= lane_inverse[m];
            end
          end
        end
      end
    end
  end

  // working memories
  logic [LANES-1:0]       memory_enable;
  logic [LANES-1:0]       memory_write;
  logic [LANES-1:0][7:0]  memory_address;
  logic [LANES-1:0][16:0] memory_write_data;
  logic [LANES-1:0][63:0] memory_read_data;

  for (genvar m = 0; m < LANES; m++) begin : g_memory
    iba_ram_sp256x64 u_ram (
      .clk        (clk),
      .enable     (memory_enable[m]),
      .write      (memory_write[m]),
      .address    (memory_address[m]),
      .write_data ({47'd0, memory_write_data[m]}),
      .read_data  (memory_read_data[m])
    );
  end

  // run state
  logic [23:0] capacity_held;
  logic [23:0] remaining;
  logic [10:0] unsatisfied;
  logic [10:0] previous_count;
  logic [2:0]  pass;
  logic [23:0] level;
  logic [25:0] satisfied_sum;
  logic [10:0] satisfied_count;

  logic stop_passes;

  assign stop_passes = satisfied_count == previous_count || pass == 3'd4 || satisfied_count == ALL_VFS;

  // level divider
  logic        level_start;
  logic        level_done;
  logic [23:0] level_quotient;

  iba_divider #(.DIVIDEND_BITS(24), .DIVISOR_BITS(11)) u_level_divider (
    .clk      (engine_clk),
    .rst      (rst),
    .port_rst_n (port_rst_n),
    .start    (level_start),
    .dividend (remaining),
    .divisor  (unsatisfied),
    .start_remainder (11'd0),
    .done     (level_done),
    .quotient (level_quotient)
  );

  assign level_start = state == ENGINE_LEVEL;

  // scan pipeline: address, macro address register, macro read, data register, mask, accumulate
  logic [7:0]              scan_address;
  logic                    scan_issuing;
  logic                    scan_addressed;
  logic                    scan_read;
  logic                    scan_data_valid;
  logic                    scan_mask_valid;
  logic [LANES-1:0][16:0]  scan_data;
  logic [LANES-1:0][15:0]  scan_masked;
  logic [LANES-1:0]        scan_satisfied;
  logic [17:0]             scan_sum;
  logic [2:0]              scan_count;

  always_comb begin
    scan_sum = '0;
    scan_count = '0;
    for (int m = 0; m < LANES; m++) begin
      scan_sum = scan_sum + 18'(scan_masked[m]);
      scan_count = scan_count + 3'(scan_satisfied[m]);
    end
  end

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      scan_addressed <= 1'b0;
      scan_read <= 1'b0;
      scan_data_valid <= 1'b0;
      scan_mask_valid <= 1'b0;
      scan_data <= '0;
      scan_masked <= '0;
      scan_satisfied <= '0;
    end else begin
      scan_addressed <= scan_issuing;
      scan_read <= scan_addressed;
      scan_data_valid <= scan_read;
      scan_mask_valid <= scan_data_valid;
      for (int m = 0; m < LANES; m++) begin
        if (scan_read) begin
          scan_data[m] <= memory_read_data[m][16:0];
        end
        if (scan_data_valid) begin
          scan_satisfied[m] <= ~scan_data[m][16] & ({8'd0, scan_data[m][15:0]} <= level);
          scan_masked[m] <= (~scan_data[m][16] & ({8'd0, scan_data[m][15:0]} <= level)) ? scan_data[m][15:0] : 16'd0;
        end
      end
    end
  end

  // engine sequence
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      state <= ENGINE_IDLE;
      capacity_held <= '0;
      remaining <= '0;
      unsatisfied <= '0;
      previous_count <= '0;
      pass <= '0;
      level <= '0;
      satisfied_sum <= '0;
      satisfied_count <= '0;
      scan_address <= '0;
      scan_issuing <= 1'b0;
    end else if (stopping && !run_end) begin
      state <= (port_busy == '0) ? ENGINE_IDLE : ENGINE_STOP;
      scan_issuing <= 1'b0;
    end else begin
      case (state)
        ENGINE_IDLE: begin
          if (start) begin
            state <= ENGINE_GATHER;
            capacity_held <= capacity;
            remaining <= capacity;
            unsatisfied <= ALL_VFS;
            previous_count <= '0;
            pass <= 3'd1;
          end
        end
        ENGINE_GATHER: begin
          if (lane_state == {LANES{LANE_DONE}}) begin
            state <= ENGINE_LEVEL;
          end
        end
        ENGINE_LEVEL: begin
          state <= ENGINE_DIVIDE;
        end
        ENGINE_DIVIDE: begin
          if (level_done) begin
            state <= ENGINE_SCAN;
            level <= level_quotient;
            satisfied_sum <= '0;
            satisfied_count <= '0;
            scan_address <= '0;
            scan_issuing <= 1'b1;
          end
        end
        ENGINE_SCAN: begin
          if (scan_issuing) begin
            scan_address <= scan_address + 8'd1;
            scan_issuing <= scan_address != 8'd255;
          end
          if (scan_mask_valid) begin
            satisfied_sum <= satisfied_sum + 26'(scan_sum);
            satisfied_count <= satisfied_count + 11'(scan_count);
          end
          if (!scan_issuing && !scan_addressed && !scan_read && !scan_data_valid && !scan_mask_valid) begin
            state <= ENGINE_EVALUATE;
          end
        end
        ENGINE_EVALUATE: begin
          // the satisfied set only grows, so every pass recounts it whole and the stop test is no growth
          if (stop_passes) begin
            state <= ENGINE_WRITEBACK;
          end else begin
            state <= ENGINE_LEVEL;
            pass <= pass + 3'd1;
          end
          remaining <= capacity_held - satisfied_sum[23:0];
          unsatisfied <= ALL_VFS - satisfied_count;
          previous_count <= satisfied_count;
        end
        ENGINE_WRITEBACK: begin
          if (lane_state == {LANES{LANE_DONE}}) begin
            state <= ENGINE_IDLE;
          end
        end
        default: begin
          state <= ENGINE_IDLE;
        end
      endcase
    end
  end

  // a run counts once its write-back has ended
  assign run_end = state == ENGINE_WRITEBACK && lane_state == {LANES{LANE_DONE}};

  always_ff @(posedge clk) begin
    if (rst) begin
      windows <= '0;
    end else if (run_end) begin
      windows <= windows + 32'd1;
    end
  end

  // lane dividers for the inverse
  logic [LANES-1:0]        divide_start;
  logic [LANES-1:0]        divide_done;
  logic [LANES-1:0][16:0]  divide_quotient;
  logic [LANES-1:0][15:0]  divide_divisor;
  logic [LANES-1:0][23:0]  lane_allocation;

  // 2^24 / alloc for alloc from 256 to 65535, which needs only the low 17 quotient bits: the upper eight
  // dividend bits (128) are loaded as the starting remainder, since they are below every such divisor
  for (genvar m = 0; m < LANES; m++) begin : g_lane_divider
    iba_divider #(.DIVIDEND_BITS(17), .DIVISOR_BITS(16)) u_divider (
      .clk             (engine_clk),
      .rst             (rst),
      .port_rst_n      (port_rst_n),
      .start           (divide_start[m]),
      .dividend        (17'd0),
      .divisor         (divide_divisor[m]),
      .start_remainder (16'd128),
      .done            (divide_done[m]),
      .quotient        (divide_quotient[m])
    );
  end

  // allocation: a satisfied VF keeps its demand, every other VF gets the last level
  always_comb begin
    for (int m = 0; m < LANES; m++) begin
      logic satisfied;
      satisfied = ~lane_word[m][16] & ({8'd0, lane_word[m][15:0]} <= level);
      lane_allocation[m] = satisfied ? {8'd0, lane_word[m][15:0]} : level;
      divide_divisor[m] = lane_allocation[m][15:0];
      divide_start[m] = lane_state[m] == LANE_ALLOCATE && lane_allocation[m][23:16] == 8'd0 &&
                        lane_allocation[m][15:8] != 8'd0;
    end
  end

  // lane sequence
  logic [LANES-1:0]                  store_pending;
  logic [LANES-1:0][7:0]             store_address;
  logic [LANES-1:0][SHARD_BITS-1:0]  store_shard;

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      lane_state <= {LANES{LANE_IDLE}};
      lane_outstanding <= '0;
      store_pending <= '0;
      store_address <= '0;
      store_shard <= '0;
      lane_address <= '0;
      lane_word <= '0;
      lane_inverse <= '0;
      memory_enable <= '0;
      memory_write <= '0;
      memory_address <= '0;
      memory_write_data <= '0;
    end else begin
      for (int m = 0; m < LANES; m++) begin
        logic taken;
        logic drop;
        taken = 1'b0;
        drop = stopping & ~run_end;
        for (int s = 0; s < SHARDS; s++) begin
          taken = taken | port_take[s][m];
        end
        memory_enable[m] <= 1'b0;
        memory_write[m] <= 1'b0;
        store_pending[m] <= 1'b0;
        if (store_pending[m]) begin
          memory_enable[m] <= 1'b1;
          memory_write[m] <= 1'b1;
          memory_address[m] <= store_address[m];
          memory_write_data[m] <= port_data[store_shard[m]];
        end
        // a write-back request is left in flight while the lane prepares its next inverse
        if (lane_complete[m]) begin
          lane_outstanding[m] <= 1'b0;
        end else if (taken && state == ENGINE_WRITEBACK) begin
          lane_outstanding[m] <= 1'b1;
        end
        if (state == ENGINE_SCAN) begin
          memory_enable[m] <= scan_issuing;
          memory_address[m] <= scan_address;
        end
        if (drop) begin
          lane_state[m] <= LANE_IDLE;
          lane_outstanding[m] <= 1'b0;
        end else begin
          case (lane_state[m])
            LANE_IDLE: begin
              lane_address[m] <= '0;
              if (state == ENGINE_IDLE && start) begin
                lane_state[m] <= LANE_REQUEST;
              end
              if (state == ENGINE_EVALUATE && stop_passes) begin
                lane_state[m] <= LANE_READ;
              end
            end
            LANE_REQUEST: begin
              if (taken) begin
                if (state == ENGINE_WRITEBACK) begin
                  lane_address[m] <= lane_address[m] + 8'd1;
                  lane_state[m] <= lane_last[m] ? LANE_WAIT : LANE_READ;
                end else begin
                  lane_state[m] <= LANE_WAIT;
                end
              end
            end
            LANE_WAIT: begin
              if (state == ENGINE_GATHER) begin
                if (lane_complete[m]) begin
                  lane_address[m] <= lane_address[m] + 8'd1;
                  store_pending[m] <= 1'b1;
                  store_address[m] <= lane_address[m];
                  store_shard[m] <= lane_shard[m];
                  lane_state[m] <= lane_last[m] ? LANE_DONE : LANE_REQUEST;
                end
              end else if (!lane_outstanding[m] || lane_complete[m]) begin
                lane_state[m] <= LANE_DONE;
              end
            end
            LANE_READ: begin
              memory_enable[m] <= 1'b1;
              memory_address[m] <= lane_address[m];
              lane_state[m] <= LANE_READ_WAIT;
            end
            LANE_READ_WAIT: begin
              lane_state[m] <= LANE_READ_DATA;
            end
            LANE_READ_DATA: begin
              lane_word[m] <= memory_read_data[m][16:0];
              lane_state[m] <= LANE_ALLOCATE;
            end
            LANE_ALLOCATE: begin
              // below 256 the inverse is above its maximum, above 65535 below its minimum
              lane_inverse[m] <= (lane_allocation[m][23:16] != 8'd0) ? 16'd256 : 16'hffff;
              lane_state[m] <= divide_start[m] ? LANE_DIVIDE : LANE_REQUEST;
            end
            LANE_DIVIDE: begin
              if (divide_done[m]) begin
                lane_inverse[m] <= divide_quotient[m][16] ? 16'hffff :
                                   (divide_quotient[m] < 17'd256) ? 16'd256 : divide_quotient[m][15:0];
                lane_state[m] <= LANE_REQUEST;
              end
            end
            LANE_DONE: begin
              if (state == ENGINE_GATHER || state == ENGINE_WRITEBACK) begin
                if (lane_state == {LANES{LANE_DONE}}) begin
                  lane_state[m] <= LANE_IDLE;
                end
              end
            end
            default: begin
              lane_state[m] <= LANE_IDLE;
            end
          endcase
        end
      end
    end
  end

endmodule
