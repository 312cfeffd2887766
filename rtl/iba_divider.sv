module iba_divider #(
  parameter int DIVIDEND_BITS = 24,
  parameter int DIVISOR_BITS = 11
) (
  input  logic                     clk,
  input  logic                     rst,
  // raw port reset, read only by the assertions
  input  logic                     port_rst_n,
  input  logic                     start,
  input  logic [DIVIDEND_BITS-1:0] dividend,
  input  logic [DIVISOR_BITS-1:0]  divisor,
  input  logic [DIVISOR_BITS-1:0]  start_remainder,
  output logic                     done,
  output logic [DIVIDEND_BITS-1:0] quotient
);

  localparam int STEP_BITS = $clog2(DIVIDEND_BITS + 1);

  // restoring division, one quotient bit per cycle; quotient bits shift in as dividend bits shift out
  logic                    busy;
  logic [DIVISOR_BITS-1:0] remainder;
  logic [DIVISOR_BITS-1:0] divisor_held;
  logic [STEP_BITS-1:0]    steps_left;
  logic [DIVISOR_BITS:0]   trial;
  logic [DIVISOR_BITS+1:0] difference;
  logic                    fits;

  // one subtraction gives both the test and the new remainder
  assign trial = {remainder, quotient[DIVIDEND_BITS-1]};
  assign difference = {1'b0, trial} - {2'b00, divisor_held};
  assign fits = ~difference[DIVISOR_BITS+1];

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      steps_left <= '0;
      remainder <= '0;
      divisor_held <= '0;
      quotient <= '0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      steps_left <= STEP_BITS'(DIVIDEND_BITS);
      remainder <= start_remainder;
      divisor_held <= divisor;
      quotient <= dividend;
    end else if (busy) begin
      remainder <= fits ? difference[DIVISOR_BITS-1:0] : trial[DIVISOR_BITS-1:0];
      quotient <= {quotient[DIVIDEND_BITS-2:0], fits};
      steps_left <= steps_left - 1'b1;
      busy <= steps_left != STEP_BITS'(1);
      done <= steps_left == STEP_BITS'(1);
    end else begin
      done <= 1'b0;
    end
  end

  assert property (@(posedge clk) disable iff (rst || !port_rst_n) start |-> divisor != '0);
  assert property (@(posedge clk) disable iff (rst || !port_rst_n) start |-> start_remainder < divisor);

endmodule
