module iba_vf_ram #(
  parameter int WORDS = 128
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     read_enable,
  input  logic [$clog2(WORDS)-1:0] read_address,
  output logic [63:0]              read_data,
  input  logic                     write_enable,
  input  logic [$clog2(WORDS)-1:0] write_address,
  input  logic [63:0]              write_data,
  input  logic [3:0]               write_fields
);

  if (WORDS == 128) begin : g_one
    // rst only serves the two-macro form
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_reset;
    /* verilator lint_on UNUSEDSIGNAL */

    assign unused_reset = rst;

    iba_ram_rf128x64 u_ram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data),
      .write_fields  (write_fields)
    );
  end else begin : g_two
    // 256 words: two 128x64 macros, the top address bit selects the macro; both are read, so the read
    // enable does not wait for the address
    logic        read_upper;
    logic [63:0] lower_data;
    logic [63:0] upper_data;

    always_ff @(posedge clk) begin
      if (rst) begin
        read_upper <= 1'b0;
      end else begin
        read_upper <= read_address[7];
      end
    end

    assign read_data = read_upper ? upper_data : lower_data;

    iba_ram_rf128x64 u_lower (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address[6:0]),
      .read_data     (lower_data),
      .write_enable  (write_enable & ~write_address[7]),
      .write_address (write_address[6:0]),
      .write_data    (write_data),
      .write_fields  (write_fields)
    );

    iba_ram_rf128x64 u_upper (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address[6:0]),
      .read_data     (upper_data),
      .write_enable  (write_enable & write_address[7]),
      .write_address (write_address[6:0]),
      .write_data    (write_data),
      .write_fields  (write_fields)
    );
  end

endmodule
