module iba_reset_sync (
  input  logic clk,
  input  logic port_rst_n,
  input  logic scan_mode,
  output logic rst
);

  // no asynchronous clear, so assertion reaches every flop of the domain at one edge
  logic [1:0] stage;

  always_ff @(posedge clk) begin
    stage[0] <= ~port_rst_n;
    stage[1] <= stage[0];
  end

  // test mode takes the port reset directly
  assign rst = scan_mode ? ~port_rst_n : stage[1];

endmodule
