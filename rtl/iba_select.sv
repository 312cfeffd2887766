module iba_select
  import iba_pkg::*;
#(
  parameter int SHARDS = 4
) (
  input  logic                               clk,
  input  logic                               rst,

  input  logic [SHARDS-1:0]                  head_valid,
  input  logic [SHARDS-1:0]                  head_inprof,
  input  logic [SHARDS-1:0][TAG_BITS-1:0]    head_tag,
  input  logic                               credit_available,

  output logic                               spend,
  output logic [SHARDS-1:0]                  pick,
  output logic                               pick_valid,
  output logic                               pick_inprof,
  output logic [TAG_BITS-1:0]                pick_tag
);

  // eight leaves, the upper four unused with four shards
  localparam int LEAVES = 8;

  logic [LEAVES-1:0]                eligible;
  logic [LEAVES-1:0]                leaf_inprof;
  logic [LEAVES-1:0][TAG_BITS-1:0]  leaf_tag;
  logic [LEAVES-1:0][LEAVES-1:0]    right_first;

  always_comb begin
    eligible = '0;
    leaf_inprof = '0;
    leaf_tag = '0;
    for (int s = 0; s < SHARDS; s++) begin
      eligible[s] = head_valid[s] & ~pick[s] & credit_available;
      leaf_inprof[s] = head_inprof[s];
      leaf_tag[s] = head_tag[s];
    end
  end

  // every compare of the tree in one level: right_first[l][r] says leaf r goes before leaf l (l < r),
  // so equal keys keep the lower index and the later levels only select
  always_comb begin
    right_first = '0;
    for (int l = 0; l < LEAVES; l++) begin
      for (int r = l + 1; r < LEAVES; r++) begin
        right_first[l][r] = key_before(leaf_inprof[r], leaf_tag[r], leaf_inprof[l], leaf_tag[l]);
      end
    end
  end

  // pairs
  logic [3:0]      pair_valid;
  logic [3:0][2:0] pair_winner;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic take_right;
      take_right = eligible[2*p+1] & (~eligible[2*p] | right_first[2*p][2*p+1]);
      pair_valid[p] = eligible[2*p] | eligible[2*p+1];
      pair_winner[p] = take_right ? 3'(2*p+1) : 3'(2*p);
    end
  end

  // quads
  logic [1:0]      quad_valid;
  logic [1:0][2:0] quad_winner;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      logic take_right;
      take_right = pair_valid[2*q+1] & (~pair_valid[2*q] | right_first[pair_winner[2*q]][pair_winner[2*q+1]]);
      quad_valid[q] = pair_valid[2*q] | pair_valid[2*q+1];
      quad_winner[q] = take_right ? pair_winner[2*q+1] : pair_winner[2*q];
    end
  end

  // root
  logic       take_upper;
  logic [2:0] winner;

  assign take_upper = quad_valid[1] & (~quad_valid[0] | right_first[quad_winner[0]][quad_winner[1]]);
  assign winner = take_upper ? quad_winner[1] : quad_winner[0];
  assign spend = |eligible;

  always_ff @(posedge clk) begin
    if (rst) begin
      pick <= '0;
      pick_valid <= 1'b0;
      pick_inprof <= 1'b0;
      pick_tag <= '0;
    end else begin
      for (int s = 0; s < SHARDS; s++) begin
        pick[s] <= spend & (winner == 3'(s));
      end
      pick_valid <= spend;
      pick_inprof <= leaf_inprof[winner];
      pick_tag <= leaf_tag[winner];
    end
  end

  // one pick at most, and only with a credit
  assert property (@(posedge clk) disable iff (rst) (pick & (pick - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (rst) pick_valid == (pick != '0));
  assert property (@(posedge clk) disable iff (rst) spend |-> credit_available);

endmodule
