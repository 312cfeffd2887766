module iba_intake
  import iba_pkg::*;
#(
  parameter int SHARDS = 4,
  localparam int LOCAL_BITS = local_bits(SHARDS),
  localparam int SHARD_BITS = $clog2(SHARDS)
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   rst,
  input  logic                                   core_ready,

  input  logic [3:0]                             host_valid,
  input  logic [3:0][VF_BITS-1:0]                host_vf,
  input  logic [3:0][BYTES_BITS-1:0]             host_bytes,
  output logic [3:0]                             host_ready,

  output logic [SHARDS-1:0]                      db_valid,
  output logic [SHARDS-1:0][LOCAL_BITS-1:0]      db_vf,
  output logic [SHARDS-1:0][BYTES_BITS-1:0]      db_bytes,
  input  logic [SHARDS-1:0]                      db_ready
);

  // skid buffers as a head and a spare register, so the head needs no read multiplexer, with the target shard
  // decoded as the doorbell enters
  logic [3:0]                      head_valid;
  logic [3:0][VF_BITS-1:0]         head_vf;
  logic [3:0][BYTES_BITS-1:0]      head_bytes;
  logic [3:0][SHARDS-1:0]          head_target;
  logic [3:0]                      spare_valid;
  logic [3:0][VF_BITS-1:0]         spare_vf;
  logic [3:0][BYTES_BITS-1:0]      spare_bytes;
  logic [3:0][SHARDS-1:0]          spare_target;
  logic [3:0][SHARDS-1:0]          host_target;
  logic [3:0]                      push;
  logic [3:0]                      pop;
  logic [3:0]                      head_load;
  logic [3:0]                      spare_load;
  logic [3:0]                      head_valid_next;
  logic [3:0]                      spare_valid_next;

  // round robin over the hosts, one per shard, with the first host in line held one-hot
  logic [SHARDS-1:0][3:0]          turn;
  logic [SHARDS-1:0][3:0]          request;
  logic [SHARDS-1:0][3:0]          chosen;
  logic [SHARDS-1:0]               any_request;

  always_comb begin
    for (int h = 0; h < 4; h++) begin
      push[h] = host_valid[h] & host_ready[h];
      for (int s = 0; s < SHARDS; s++) begin
        host_target[h][s] = host_vf[h][SHARD_BITS-1:0] == SHARD_BITS'(s);
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SHARDS; s++) begin
      for (int h = 0; h < 4; h++) begin
        request[s][h] = head_valid[h] & head_target[h][s];
      end
    end
  end

  // host h loses to host o when o requests and comes earlier in line from the turn
  always_comb begin
    for (int s = 0; s < SHARDS; s++) begin
      for (int h = 0; h < 4; h++) begin
        logic blocked;
        blocked = 1'b0;
        for (int o = 0; o < 4; o++) begin
          for (int t = 0; t < 4; t++) begin
            if (o != h && ((o - t + 4) % 4) < ((h - t + 4) % 4)) begin
              blocked = blocked | (turn[s][t] & request[s][o]);
            end
          end
        end
        chosen[s][h] = request[s][h] & ~blocked;
      end
      any_request[s] = |request[s];
    end
  end

  // crossbar to the shard request registers, an and-or over the one-hot choice
  always_comb begin
    for (int s = 0; s < SHARDS; s++) begin
      db_valid[s] = any_request[s] & db_ready[s];
      db_vf[s] = '0;
      db_bytes[s] = '0;
      for (int h = 0; h < 4; h++) begin
        db_vf[s] = db_vf[s] | ({LOCAL_BITS{chosen[s][h]}} & head_vf[h][VF_BITS-1:SHARD_BITS]);
        db_bytes[s] = db_bytes[s] | ({BYTES_BITS{chosen[s][h]}} & head_bytes[h]);
      end
    end
  end

  always_comb begin
    for (int h = 0; h < 4; h++) begin
      pop[h] = 1'b0;
      for (int s = 0; s < SHARDS; s++) begin
        pop[h] = pop[h] | (chosen[s][h] & db_ready[s]);
      end
      head_load[h] = ~head_valid[h] | pop[h];
      // loading the spare on every push is harmless where it stays empty, and keeps pop out of its enable
      spare_load[h] = push[h];
      head_valid_next[h] = (head_valid[h] & ~pop[h]) | spare_valid[h] | push[h];
      spare_valid_next[h] = spare_valid[h] ? (~pop[h] | push[h]) : (head_valid[h] & ~pop[h] & push[h]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= {SHARDS{4'b0001}};
    end else begin
      for (int s = 0; s < SHARDS; s++) begin
        if (db_valid[s]) begin
          turn[s] <= {chosen[s][2:0], chosen[s][3]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= '0;
      spare_valid <= '0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 4; h++) begin
      if (head_load[h]) begin
        if (spare_valid[h]) begin
          head_vf[h] <= spare_vf[h];
          head_bytes[h] <= spare_bytes[h];
          head_target[h] <= spare_target[h];
        end else begin
          head_vf[h] <= host_vf[h];
          head_bytes[h] <= host_bytes[h];
          head_target[h] <= host_target[h];
        end
      end
      if (spare_load[h]) begin
        spare_vf[h] <= host_vf[h];
        spare_bytes[h] <= host_bytes[h];
        spare_target[h] <= host_target[h];
      end
    end
  end

  // readies registered. rst_n reaches them only at a clk edge, so that the hosts and the block see the same
  // handshake. its release comes while core_ready is low, and the kit cell keeps it behind that one gate.
  logic ready_enable;

  AND2x2_ASAP7_75t_L u_ready_enable (
    .A (rst_n),
    .B (core_ready),
    .Y (ready_enable)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      host_ready <= '0;
    end else begin
      for (int h = 0; h < 4; h++) begin
        host_ready[h] <= ready_enable & ~(head_valid_next[h] & spare_valid_next[h]);
      end
    end
  end

  // skid buffer never overfills
  for (genvar h = 0; h < 4; h++) begin : g_check
    assert property (@(posedge clk) disable iff (rst || !rst_n) push[h] |-> !spare_valid[h] || pop[h]);
    assert property (@(posedge clk) disable iff (rst || !rst_n) spare_valid[h] |-> head_valid[h]);
  end
  for (genvar s = 0; s < SHARDS; s++) begin : g_turn_check
    assert property (@(posedge clk) disable iff (rst || !rst_n) db_valid[s] |-> $onehot(turn[s]));
  end
  assert property (@(posedge clk) disable iff (rst) !rst_n |=> host_ready == '0);

endmodule
