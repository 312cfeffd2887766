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

  // skid buffers
  logic [3:0][1:0][VF_BITS-1:0]    entry_vf;
  logic [3:0][1:0][BYTES_BITS-1:0] entry_bytes;
  logic [3:0]                      write_pointer;
  logic [3:0]                      read_pointer;
  logic [3:0][1:0]                 count;
  logic [3:0][1:0]                 count_next;
  logic [3:0]                      push;
  logic [3:0]                      pop;
  logic [3:0]                      head_valid;
  logic [3:0][VF_BITS-1:0]         head_vf;
  logic [3:0][BYTES_BITS-1:0]      head_bytes;

  // round robin over the hosts, one per shard
  logic [SHARDS-1:0][1:0]          turn;
  logic [SHARDS-1:0][3:0]          request;
  logic [SHARDS-1:0][3:0]          chosen;
  logic [SHARDS-1:0][1:0]          chosen_host;
  logic [SHARDS-1:0]               any_request;

  always_comb begin
    for (int h = 0; h < 4; h++) begin
      push[h] = host_valid[h] & host_ready[h];
      head_valid[h] = count[h] != 2'd0;
      head_vf[h] = entry_vf[h][read_pointer[h]];
      head_bytes[h] = entry_bytes[h][read_pointer[h]];
    end
  end

  always_comb begin
    for (int s = 0; s < SHARDS; s++) begin
      for (int h = 0; h < 4; h++) begin
        request[s][h] = head_valid[h] & (head_vf[h][SHARD_BITS-1:0] == SHARD_BITS'(s));
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SHARDS; s++) begin
      logic [1:0] candidate;
      chosen[s] = 4'b0000;
      chosen_host[s] = 2'd0;
      any_request[s] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        candidate = turn[s] + 2'(k);
        if (request[s][candidate] && !any_request[s]) begin
          chosen[s][candidate] = 1'b1;
          chosen_host[s] = candidate;
          any_request[s] = 1'b1;
        end
      end
    end
  end

  // crossbar to the shard request registers
  always_comb begin
    for (int s = 0; s < SHARDS; s++) begin
      db_valid[s] = any_request[s] & db_ready[s];
      db_vf[s] = head_vf[chosen_host[s]][VF_BITS-1:SHARD_BITS];
      db_bytes[s] = head_bytes[chosen_host[s]];
    end
  end

  always_comb begin
    for (int h = 0; h < 4; h++) begin
      pop[h] = 1'b0;
      for (int s = 0; s < SHARDS; s++) begin
        pop[h] = pop[h] | (chosen[s][h] & db_ready[s]);
      end
      count_next[h] = count[h] + {1'b0, push[h]} - {1'b0, pop[h]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= '0;
    end else begin
      for (int s = 0; s < SHARDS; s++) begin
        if (db_valid[s]) begin
          turn[s] <= chosen_host[s] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      for (int h = 0; h < 4; h++) begin
        write_pointer[h] <= write_pointer[h] ^ push[h];
        read_pointer[h] <= read_pointer[h] ^ pop[h];
        count[h] <= count_next[h];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 4; h++) begin
      if (push[h]) begin
        entry_vf[h][write_pointer[h]] <= host_vf[h];
        entry_bytes[h][write_pointer[h]] <= host_bytes[h];
      end
    end
  end

  // ready registered, cleared at the pin reset so no handshake completes into reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_ready <= '0;
    end else if (rst) begin
      host_ready <= '0;
    end else begin
      for (int h = 0; h < 4; h++) begin
        host_ready[h] <= core_ready & (count_next[h] != 2'd2);
      end
    end
  end

  // skid buffer never overfills
  for (genvar h = 0; h < 4; h++) begin : g_check
    assert property (@(posedge clk) disable iff (rst) push[h] |-> (count[h] != 2'd2) || pop[h]);
  end

endmodule
