module iba_select
  import iba_pkg::*;
#(
  parameter int SHARDS = 4,
  localparam int LOCAL_BITS = local_bits(SHARDS)
) (
  input  logic                               clk,
  input  logic                               rst,
  // raw port reset, read only by the assertions
  input  logic                               port_rst_n,

  input  logic [SHARDS-1:0]                  head_valid,
  input  logic [SHARDS-1:0]                  head_inprof,
  input  logic [SHARDS-1:0][TAG_BITS-1:0]    head_tag,
  input  logic [SHARDS-1:0][LOCAL_BITS-1:0]  head_vf,
  input  logic                               credit_available,

  output logic                               spend,
  output logic [SHARDS-1:0]                  pick,
  output logic                               pick_valid,
  output logic                               pick_inprof,
  output logic [TAG_BITS-1:0]                pick_tag
);

  // eligibility, all flop outputs
  logic [SHARDS-1:0] eligible;

  assign eligible = head_valid & ~pick & {SHARDS{credit_available}};
  assign spend = |eligible;

  // every pairwise compare in parallel: later[l][r] says head r goes before head l (l < r). Equal keys go
  // to the lower local index and then to the lower shard, which is the order of the global index.
  logic [SHARDS-1:0][SHARDS-1:0] later;

  always_comb begin
    later = '0;
    for (int l = 0; l < SHARDS; l++) begin
      for (int r = l + 1; r < SHARDS; r++) begin
        later[l][r] = key_index_before(head_inprof[r], head_tag[r], VF_BITS'(head_vf[r]),
                                       head_inprof[l], head_tag[l], VF_BITS'(head_vf[l]));
      end
    end
  end

  // one-hot winner: eligible and no eligible head ahead of it
  logic [SHARDS-1:0] winner;

  always_comb begin
    for (int s = 0; s < SHARDS; s++) begin
      winner[s] = eligible[s];
      for (int o = 0; o < SHARDS; o++) begin
        if (o < s) begin
          winner[s] = winner[s] & (~eligible[o] | later[o][s]);
        end else if (o > s) begin
          winner[s] = winner[s] & (~eligible[o] | ~later[s][o]);
        end
      end
    end
  end

  // and-or select of the winning key
  logic                selected_inprof;
  logic [TAG_BITS-1:0] selected_tag;

  always_comb begin
    selected_inprof = 1'b0;
    selected_tag = '0;
    for (int s = 0; s < SHARDS; s++) begin
      selected_inprof = selected_inprof | (winner[s] & head_inprof[s]);
      selected_tag = selected_tag | ({TAG_BITS{winner[s]}} & head_tag[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pick <= '0;
      pick_valid <= 1'b0;
      pick_inprof <= 1'b0;
      pick_tag <= '0;
    end else begin
      pick <= winner;
      pick_valid <= spend;
      pick_inprof <= selected_inprof;
      pick_tag <= selected_tag;
    end
  end

  // one pick at most, and only with a credit
  assert property (@(posedge clk) disable iff (rst || !port_rst_n) (pick & (pick - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (rst || !port_rst_n) pick_valid == (pick != '0));
  assert property (@(posedge clk) disable iff (rst || !port_rst_n) spend |-> credit_available);

endmodule
