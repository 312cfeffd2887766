module iba_grant
  import iba_pkg::*;
#(
  parameter int SHARDS = 4,
  localparam int LOCAL_BITS = local_bits(SHARDS),
  localparam int SHARD_BITS = $clog2(SHARDS)
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   rst,
  input  logic                                   sweep_done,

  input  logic                                   spend,
  output logic                                   credit_available,
  output logic [7:0]                             credit_count,
  output logic                                   over_return,
  input  logic                                   credit_return,

  input  logic [SHARDS-1:0]                      gnt_valid,
  input  logic [SHARDS-1:0][LOCAL_BITS-1:0]      gnt_vf,
  input  logic [SHARDS-1:0][GRANT_BYTES_BITS-1:0] gnt_bytes,

  output logic                                   core_ready,
  output logic                                   grant_active,
  output logic                                   grant_valid,
  output logic [VF_BITS-1:0]                     grant_vf,
  output logic [GRANT_BYTES_BITS-1:0]            grant_bytes,
  output logic [31:0]                            grant_count
);

  // credit return at the pin
  logic credit_returned;
  logic active_delayed;
  logic return_counts;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_returned <= 1'b0;
      active_delayed <= 1'b0;
    end else begin
      credit_returned <= credit_return;
      active_delayed <= grant_active;
    end
  end

  // a return counts only if grant_active was high while it was driven
  assign return_counts = credit_returned & active_delayed;

  // credit counter
  logic [7:0] count_next;

  always_comb begin
    count_next = credit_count;
    over_return = 1'b0;
    if (spend && !return_counts) begin
      count_next = credit_count - 8'd1;
    end else if (!spend && return_counts) begin
      if (credit_count == 8'd255) begin
        over_return = 1'b1;
      end else begin
        count_next = credit_count + 8'd1;
      end
    end
  end

  // the flag is decoded from the count and the return, not from the sum, to keep the spend path short
  logic available_next;

  assign available_next = return_counts | ~((credit_count == 8'd0) | ((credit_count == 8'd1) & spend));

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_count <= '0;
      credit_available <= 1'b0;
    end else begin
      credit_count <= count_next;
      credit_available <= available_next;
    end
  end

  // ready after the sweep; internal copy with a synchronous reset only
  always_ff @(posedge clk) begin
    if (rst) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= sweep_done;
    end
  end

  // grant_active and grant_valid. rst_n reaches them only at a clk edge, so that the DMA engine and the block see
  // the same handshake. its release comes while sweep_done is low, and the kit cell keeps it behind that one gate.
  logic grant_enable;

  AND2x2_ASAP7_75t_L u_grant_enable (
    .A (rst_n),
    .B (sweep_done),
    .Y (grant_enable)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_active <= 1'b0;
    end else begin
      grant_active <= grant_enable;
    end
  end

  // grant port, the one granted shard ORed in
  logic                        any_grant;
  logic [VF_BITS-1:0]          merged_vf;
  logic [GRANT_BYTES_BITS-1:0] merged_bytes;

  always_comb begin
    any_grant = 1'b0;
    merged_vf = '0;
    merged_bytes = '0;
    for (int s = 0; s < SHARDS; s++) begin
      if (gnt_valid[s]) begin
        any_grant = 1'b1;
        merged_vf = merged_vf | {gnt_vf[s], SHARD_BITS'(s)};
        merged_bytes = merged_bytes | gnt_bytes[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_valid <= 1'b0;
    end else begin
      grant_valid <= grant_enable & any_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_vf <= '0;
      grant_bytes <= '0;
    end else begin
      grant_vf <= merged_vf;
      grant_bytes <= merged_bytes;
    end
  end

  // grant counter with the carry into the upper half decoded a cycle ahead
  logic low_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_count <= '0;
      low_full <= 1'b0;
    end else begin
      grant_count[15:0] <= grant_count[15:0] + {15'd0, grant_valid};
      low_full <= grant_valid ? grant_count[15:0] == 16'hfffe : grant_count[15:0] == 16'hffff;
      if (grant_valid && low_full) begin
        grant_count[31:16] <= grant_count[31:16] + 16'd1;
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst || !rst_n) spend |-> credit_count != 8'd0);
  assert property (@(posedge clk) disable iff (rst || !rst_n) credit_available == (credit_count != 8'd0));
  assert property (@(posedge clk) disable iff (rst || !rst_n) (gnt_valid & (gnt_valid - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (rst) !rst_n |=> !grant_valid && !grant_active);

endmodule
