module iba_key_fifo #(
  parameter int WIDTH = 23,
  parameter int DEPTH = 8,
  localparam int POINTER_BITS = $clog2(DEPTH)
) (
  input  logic                  clk,
  input  logic                  rst,
  // raw port reset, read only by the assertions
  input  logic                  port_rst_n,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_entry,
  // an entry put back ahead of the front
  input  logic                  push_front,
  input  logic [WIDTH-1:0]      front_entry,
  input  logic                  pop,
  output logic                  nonempty,
  output logic [WIDTH-1:0]      head,
  output logic [POINTER_BITS:0] count
);

  logic [WIDTH-1:0]        entries [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] front_pointer;

  assign front_pointer = read_pointer - 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (push_front) begin
        read_pointer <= front_pointer;
      end else if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(push) + (POINTER_BITS + 1)'(push_front) - (POINTER_BITS + 1)'(pop);
    end
  end

  // entries are qualified by the count
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= push_entry;
    end
    if (push_front) begin
      entries[front_pointer] <= front_entry;
    end
  end

  assign nonempty = count != '0;
  assign head = entries[read_pointer];

  assert property (@(posedge clk) disable iff (rst || !port_rst_n) (count + (POINTER_BITS + 1)'(push) + (POINTER_BITS + 1)'(push_front)) <= (POINTER_BITS + 1)'(DEPTH) + (POINTER_BITS + 1)'(pop));
  assert property (@(posedge clk) disable iff (rst || !port_rst_n) pop |-> nonempty);
  assert property (@(posedge clk) disable iff (rst || !port_rst_n) !(pop && push_front));

endmodule
