module iba_ram_rf64x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [47:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [47:0] write_data,
  input  logic [1:0]  write_halves
);

  // one mask bit per 24-bit heap entry
  logic [63:0] write_mask;

  // bits 63:48 of the read word are left unread
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] macro_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_mask = {16'd0, {24{write_halves[1]}}, {24{write_halves[0]}}};
  assign read_data = macro_read_data[47:0];

  fakeregfile_64x64 macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  ({16'd0, write_data}),
    .wmask_in  (write_mask),
    .rdata_out (macro_read_data)
  );

endmodule
