module iba_scrub #(
  parameter int LOCAL_BITS = 7
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  taken,
  output logic [LOCAL_BITS-1:0] vf,
  output logic                  owed
);

  // cycles since the last scrub slot; a slot is owed after 2048 / 2**LOCAL_BITS - 1 of them, so a walk
  // stays within 2,048 cycles and the 10-bit meter time cannot wrap between two refreshes at the fastest tick
  localparam logic [3:0] OWED_WAIT = 4'(2**(11 - LOCAL_BITS) - 1);

  logic [3:0] wait_count;
  logic       gated_clk;

  always_ff @(posedge clk) begin
    if (rst || taken) begin
      wait_count <= '0;
    end else if (!owed) begin
      wait_count <= wait_count + 1'b1;
    end
  end

  assign owed = wait_count == OWED_WAIT;

  iba_clock_gate u_gate (
    .clk         (clk),
    .enable      (taken | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      vf <= '0;
    end else begin
      vf <= vf + 1'b1;
    end
  end

endmodule
