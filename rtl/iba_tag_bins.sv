module iba_tag_bins
  import iba_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  // raw port reset, read only by the assertions
  input  logic                port_rst_n,

  // key made by the RMW
  input  logic                key_valid,
  input  logic                key_inprof,
  input  logic [BIN_BITS-1:0] key_bin,

  // pick of the root
  input  logic                pick,
  input  logic                pick_inprof,
  input  logic [BIN_BITS-1:0] pick_bin,

  output logic [BINS-1:0]     occupied_inprof,
  output logic [BINS-1:0]     occupied_excess
);

  localparam logic [BIN_COUNT_BITS-1:0] COUNT_MAX = '1;

  // the new key is counted from a register; it waits in the insertion queue for this cycle at the least,
  // so no pick can reach it before its count
  logic                made_valid;
  logic                made_inprof;
  logic [BIN_BITS-1:0] made_bin;

  always_ff @(posedge clk) begin
    if (rst) begin
      made_valid <= 1'b0;
      made_inprof <= 1'b0;
      made_bin <= '0;
    end else begin
      made_valid <= key_valid;
      made_inprof <= key_inprof;
      made_bin <= key_bin;
    end
  end

  // live keys of each class by bin, class 1 in profile
  logic [BIN_COUNT_BITS-1:0] counts [2][BINS];
  logic [BINS-1:0]           rises [2];
  logic [BINS-1:0]           falls [2];
  logic [BINS-1:0]           occupied_next [2];

  for (genvar c = 0; c < 2; c++) begin : g_class
    for (genvar b = 0; b < BINS; b++) begin : g_bin
      logic [BIN_COUNT_BITS-1:0] count_next;

      assign rises[c][b] = made_valid && made_inprof == 1'(c) && made_bin == BIN_BITS'(b);
      assign falls[c][b] = pick && pick_inprof == 1'(c) && pick_bin == BIN_BITS'(b);

      always_comb begin
        if (rises[c][b] && !falls[c][b]) begin
          count_next = counts[c][b] + 1'b1;
        end else if (falls[c][b] && !rises[c][b]) begin
          count_next = counts[c][b] - 1'b1;
        end else begin
          count_next = counts[c][b];
        end
      end

      assign occupied_next[c][b] = count_next != '0;

      always_ff @(posedge clk) begin
        if (rst) begin
          counts[c][b] <= '0;
        end else begin
          counts[c][b] <= count_next;
        end
      end

      assert property (@(posedge clk) disable iff (rst || !port_rst_n) falls[c][b] && !rises[c][b] |-> counts[c][b] != '0);
      assert property (@(posedge clk) disable iff (rst || !port_rst_n) rises[c][b] && !falls[c][b] |-> counts[c][b] != COUNT_MAX);
    end
  end

  // occupied bins, loaded at the same edge as the counts
  always_ff @(posedge clk) begin
    if (rst) begin
      occupied_inprof <= '0;
      occupied_excess <= '0;
    end else begin
      occupied_inprof <= occupied_next[1];
      occupied_excess <= occupied_next[0];
    end
  end

  // a picked key was counted
  assert property (@(posedge clk) disable iff (rst || !port_rst_n) pick |-> counts[pick_inprof][pick_bin] != '0);

endmodule
