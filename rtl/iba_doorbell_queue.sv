module iba_doorbell_queue #(
  parameter int LOCAL_BITS = 7
) (
  input  logic                  clk,
  input  logic                  rst,
  // raw port reset, read only by the assertions
  input  logic                  port_rst_n,
  input  logic                  push,
  input  logic [LOCAL_BITS-1:0] push_vf,
  input  logic [19:0]           push_bytes,
  input  logic                  pop,
  output logic                  head_valid,
  output logic [LOCAL_BITS-1:0] head_vf,
  output logic [19:0]           head_bytes,
  output logic [1:0]            count
);

  // two entries: the head and one behind it
  logic                  second_valid;
  logic [LOCAL_BITS-1:0] second_vf;
  logic [19:0]           second_bytes;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
      head_vf <= '0;
      head_bytes <= '0;
      second_vf <= '0;
      second_bytes <= '0;
    end else begin
      if (!head_valid || pop) begin
        head_valid <= second_valid | push;
        if (second_valid) begin
          head_vf <= second_vf;
          head_bytes <= second_bytes;
        end else begin
          head_vf <= push_vf;
          head_bytes <= push_bytes;
        end
        second_valid <= second_valid & push;
        if (second_valid && push) begin
          second_vf <= push_vf;
          second_bytes <= push_bytes;
        end
      end else if (push) begin
        second_valid <= 1'b1;
        second_vf <= push_vf;
        second_bytes <= push_bytes;
      end
    end
  end

  assign count = {1'b0, head_valid} + {1'b0, second_valid};

  assert property (@(posedge clk) disable iff (rst || !port_rst_n) push |-> !(head_valid && second_valid && !pop));
  assert property (@(posedge clk) disable iff (rst || !port_rst_n) pop |-> head_valid);

endmodule
