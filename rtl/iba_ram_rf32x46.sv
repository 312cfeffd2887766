module iba_ram_rf32x46 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [4:0]  read_address,
  output logic [45:0] read_data,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data,
  input  logic [1:0]  write_halves
);

  // one mask bit per 23-bit heap entry
  logic [45:0] write_mask;

  assign write_mask = {{23{write_halves[1]}}, {23{write_halves[0]}}};

  fakeregfile_32x46 macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rdata_out (read_data)
  );

endmodule
