module iba_heap_step
  import iba_pkg::*;
#(
  parameter int ENTRY_BITS = 23,
  parameter bit LEAF = 1'b0
) (
  input  logic                  active,
  input  logic [1:0]            mode,
  input  logic [ENTRY_BITS-1:0] carried,
  input  logic                  node_valid,
  input  logic [ENTRY_BITS-1:0] node,
  input  logic [1:0]            child_valid,
  input  logic [ENTRY_BITS-1:0] left_child,
  input  logic [ENTRY_BITS-1:0] right_child,
  // only the left room steers an insertion, a full left subtree implies room on the right
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]            child_free,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  node_write,
  output logic                  new_valid,
  output logic [ENTRY_BITS-1:0] new_node,
  output logic                  descend,
  output logic                  direction,
  output logic [ENTRY_BITS-1:0] next_carried,
  output logic                  count_up,
  output logic                  count_down
);

  localparam logic [1:0] INSERT = 2'd0;
  localparam logic [1:0] SIFT = 2'd1;
  localparam int ORDER_LSB = ENTRY_BITS - 16;

  function automatic logic entry_before(input logic [ENTRY_BITS-1:0] a, input logic [ENTRY_BITS-1:0] b);
    return key_index_before(a[ENTRY_BITS-1], a[ENTRY_BITS-2:ORDER_LSB], VF_BITS'(a[ORDER_LSB-1:0]),
                            b[ENTRY_BITS-1], b[ENTRY_BITS-2:ORDER_LSB], VF_BITS'(b[ORDER_LSB-1:0]));
  endfunction

  // the three compares run side by side
  logic right_before_left;
  logic left_before_carried;
  logic right_before_carried;
  logic carried_before_node;
  logic right_first;
  logic child_wins;
  logic [ENTRY_BITS-1:0] first_child;

  assign right_before_left = entry_before(right_child, left_child);
  assign left_before_carried = entry_before(left_child, carried);
  assign right_before_carried = entry_before(right_child, carried);
  assign carried_before_node = entry_before(carried, node);
  assign right_first = child_valid[1] & (~child_valid[0] | right_before_left);
  assign first_child = right_first ? right_child : left_child;
  assign child_wins = right_first ? right_before_carried : (child_valid[0] & left_before_carried);

  always_comb begin
    node_write = 1'b0;
    new_valid = 1'b1;
    new_node = carried;
    descend = 1'b0;
    direction = right_first;
    next_carried = carried;
    count_up = 1'b0;
    count_down = 1'b0;
    if (active) begin
      case (mode)
        INSERT: begin
          direction = ~child_free[0];
          if (!node_valid) begin
            node_write = 1'b1;
          end else if (carried_before_node) begin
            node_write = 1'b1;
            next_carried = node;
            descend = ~LEAF;
            count_up = ~LEAF;
          end else begin
            descend = ~LEAF;
            count_up = ~LEAF;
          end
        end
        SIFT: begin
          node_write = 1'b1;
          if (child_wins && !LEAF) begin
            new_node = first_child;
            descend = 1'b1;
          end
        end
        // hole
        default: begin
          node_write = 1'b1;
          if (|child_valid && !LEAF) begin
            new_node = first_child;
            descend = 1'b1;
            count_down = 1'b1;
          end else begin
            new_valid = 1'b0;
          end
        end
      endcase
    end
  end

endmodule
