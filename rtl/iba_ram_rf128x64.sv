module iba_ram_rf128x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [3:0]  write_fields
);

  // one mask bit per 16-bit field
  logic [63:0] write_mask;

  assign write_mask = {{16{write_fields[3]}}, {16{write_fields[2]}}, {16{write_fields[1]}}, {16{write_fields[0]}}};

  fakeregfile_128x64 macro (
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
