module iba_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              port_rst_n,
  input  logic              scan_mode,
  output logic [COPIES-1:0] rst
);

  // no asynchronous clear, so assertion reaches every flop of the domain at one edge. The last stage is
  // repeated once for each reset branch, so that each copy can sit beside its loads.
  logic [1:0]        stage;
  logic [COPIES-1:0] branch;

  always_ff @(posedge clk) begin
    stage[0] <= ~port_rst_n & ~scan_mode;
    stage[1] <= stage[0];
    branch <= {COPIES{stage[1]}};
  end

  // test mode takes the port reset directly. The bypass is built from kit cells so that synthesis keeps its
  // form, and with scan_mode held low the and-gate is a constant that cuts the port from every branch.
  logic test_rst;

  AND2x2_ASAP7_75t_L u_test_reset (
    .A (scan_mode),
    .B (~port_rst_n),
    .Y (test_rst)
  );

  for (genvar c = 0; c < COPIES; c++) begin : g_branch
    OR2x2_ASAP7_75t_L u_merge (
      .A (test_rst),
      .B (branch[c]),
      .Y (rst[c])
    );
  end

endmodule
