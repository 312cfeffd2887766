module iba_heap
  import iba_pkg::*;
#(
  parameter int LOCAL_BITS = 7,
  localparam int ENTRY_BITS = 16 + LOCAL_BITS
) (
  input  logic                  clk,
  input  logic                  rst,
  // raw port reset, read only by the assertions
  input  logic                  port_rst_n,
  input  logic                  scan_en,
  input  logic                  insert,
  input  logic                  remove,
  input  logic [1:0]            remove_mode,
  input  logic [ENTRY_BITS-1:0] carried,
  output logic                  root_valid,
  output logic [ENTRY_BITS-1:0] root,
  output logic [ENTRY_BITS-1:0] root_next,
  output logic                  root_valid_next,
  output logic [1:0]            top_valid,
  output logic [LOCAL_BITS-1:0] top_left_vf,
  output logic [LOCAL_BITS-1:0] top_right_vf,
  output logic                  full
);

  localparam logic [1:0] INSERT = 2'd0;
  localparam logic [1:0] HOLE = 2'd2;
  localparam int LEVELS = LOCAL_BITS;
  localparam int UPPER = LEVELS - 2;
  localparam int LOWER = LEVELS - 1;
  localparam int FLOP_NODES = 2**UPPER - 1;
  localparam int ADDRESS_BITS = LEVELS - 2;
  localparam int PAIR_BITS = 2 * ENTRY_BITS;
  localparam int CAPACITY = 2**LEVELS - 1;

  // operation at each level
  logic                  level_active [LEVELS];
  logic [1:0]            level_mode [LEVELS];
  logic [LEVELS-1:0]     level_index [LEVELS];
  logic                  step_write [LEVELS];
  logic                  step_valid [LEVELS];
  logic [ENTRY_BITS-1:0] step_node [LEVELS];
  logic                  step_descend [LEVELS];
  logic                  step_direction [LEVELS];
  logic [ENTRY_BITS-1:0] step_carried [LEVELS];
  logic                  step_count_up [LEVELS];
  logic                  step_count_down [LEVELS];

  // fetch for the next level: a copy of the index and the children that the compare chose among
  logic [LEVELS-1:0]     fetch_index [LEVELS];
  logic [ENTRY_BITS-1:0] level_left [LEVELS];
  logic [ENTRY_BITS-1:0] level_right [LEVELS];
  logic [1:0]            level_child_valid [LEVELS];

  // flip-flop levels in heap order, root first
  logic [ENTRY_BITS-1:0] flop_node [FLOP_NODES];
  logic                  flop_valid [FLOP_NODES];

  // memory levels after bypass
  logic [PAIR_BITS-1:0]  upper_pair;
  logic [PAIR_BITS-1:0]  upper_pair_q;
  logic [PAIR_BITS-1:0]  lower_pair;
  logic [PAIR_BITS-1:0]  lower_pair_q;
  logic [2**UPPER-1:0]   upper_valid;
  logic [2**LOWER-1:0]   lower_valid;

  // a removal arrives late from the selector, so the root step is built for both cases and the removal
  // picks the result
  logic       start;
  logic [1:0] start_mode;

  assign start = insert | remove;
  assign start_mode = remove ? remove_mode : INSERT;

  // heap size
  logic [LEVELS-1:0] size;

  always_ff @(posedge clk) begin
    if (rst) begin
      size <= '0;
    end else if (start && start_mode == INSERT) begin
      size <= size + 1'b1;
    end else if (start && start_mode == HOLE) begin
      size <= size - 1'b1;
    end
  end

  assign full = size == LEVELS'(CAPACITY);

  // levels
  for (genvar k = 0; k < LEVELS; k++) begin : g_level
    localparam int FIRST = 2**k - 1;

    // operation register
    if (k == 0) begin : g_start
      assign level_active[0] = start;
      assign level_mode[0] = start_mode;
      assign level_index[0] = '0;
      assign fetch_index[0] = '0;
    end else begin : g_operation
      logic                  operation_valid;
      logic [1:0]            operation_mode;
      logic [k-1:0]          operation_index;
      logic [k-1:0]          operation_fetch_index;
      logic [ENTRY_BITS-1:0] operation_carried;

      always_ff @(posedge clk) begin
        if (rst) begin
          operation_valid <= 1'b0;
        end else begin
          operation_valid <= step_descend[k-1];
        end
      end

      // qualified by the valid bit; the index is kept twice so that the writes and the fetch of the next
      // level each have their own copy to load
      always_ff @(posedge clk) begin
        operation_mode <= level_mode[k-1];
        operation_index <= k'({level_index[k-1], step_direction[k-1]});
        operation_fetch_index <= k'({fetch_index[k-1], step_direction[k-1]});
        operation_carried <= step_carried[k-1];
      end

      assign level_active[k] = operation_valid;
      assign level_mode[k] = operation_mode;
      assign level_index[k] = LEVELS'(operation_index);
      assign fetch_index[k] = LEVELS'(operation_fetch_index);
    end

    logic [ENTRY_BITS-1:0] carried_here;
    logic                  node_valid;
    logic [ENTRY_BITS-1:0] node;
    logic [1:0]            child_valid;
    logic [ENTRY_BITS-1:0] left_child;
    logic [ENTRY_BITS-1:0] right_child;
    logic [1:0]            child_free;

    if (k == 0) begin : g_carried_start
      assign carried_here = carried;
    end else begin : g_carried_operation
      assign carried_here = g_operation.operation_carried;
    end

    if (k < UPPER) begin : g_flops
      // nodes of this level and the subtree counts of their children
      localparam int COUNT_BITS = LEVELS - k - 1;
      localparam int CHILD_CAPACITY = 2**COUNT_BITS - 1;
      localparam int HERE_BITS = (k == 0) ? 1 : k;

      logic                  gated_clk;
      logic [ENTRY_BITS-1:0] node_q [2**k];
      logic [2**k-1:0]       valid_q;
      logic [COUNT_BITS-1:0] count_q [2**(k+1)];
      logic [HERE_BITS-1:0]  here;
      logic [k:0]            moved_index;
      logic [COUNT_BITS-1:0] child_count [2];
      logic [COUNT_BITS-1:0] count_up_value [2];
      logic [COUNT_BITS-1:0] count_down_value [2];
      logic [COUNT_BITS-1:0] moved_count;

      iba_clock_gate u_gate (
        .clk         (clk),
        .enable      (level_active[k] | rst),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      assign here = HERE_BITS'(level_index[k]);
      assign moved_index = (k + 1)'({level_index[k], step_direction[k]});

      // the root is reset because it drives the head outputs; deeper nodes are qualified by their valid bits
      if (k == 0) begin : g_root
        always_ff @(posedge gated_clk) begin
          if (rst) begin
            node_q[0] <= '0;
          end else if (level_active[0] && step_write[0]) begin
            node_q[0] <= step_node[0];
          end
        end
      end else begin : g_nodes
        always_ff @(posedge gated_clk) begin
          if (level_active[k] && step_write[k]) begin
            node_q[here] <= step_node[k];
          end
        end
      end

      // both children's counts are ready before the compare picks one
      for (genvar h = 0; h < 2; h++) begin : g_count_step
        assign count_up_value[h] = child_count[h] + 1'b1;
        assign count_down_value[h] = child_count[h] - 1'b1;
      end

      always_comb begin
        if (step_count_up[k]) begin
          moved_count = step_direction[k] ? count_up_value[1] : count_up_value[0];
        end else begin
          moved_count = step_direction[k] ? count_down_value[1] : count_down_value[0];
        end
      end

      always_ff @(posedge gated_clk) begin
        if (rst) begin
          valid_q <= '0;
          for (int i = 0; i < 2**(k+1); i++) begin
            count_q[i] <= '0;
          end
        end else if (level_active[k]) begin
          if (step_write[k]) begin
            valid_q[here] <= step_valid[k];
          end
          if (step_count_up[k] || step_count_down[k]) begin
            count_q[moved_index] <= moved_count;
          end
        end
      end

      for (genvar p = 0; p < 2**k; p++) begin : g_export
        assign flop_node[FIRST + p] = node_q[p];
        assign flop_valid[FIRST + p] = valid_q[p];
      end

      assign child_free[0] = child_count[0] != COUNT_BITS'(CHILD_CAPACITY);
      assign child_free[1] = child_count[1] != COUNT_BITS'(CHILD_CAPACITY);

      // below the root the node and the child counts were fetched by the level above; the counts of a level
      // change only in its own step, which the fetch follows by two cycles at the least
      if (k == 0) begin : g_root_fetch
        assign node = node_q[0];
        assign node_valid = valid_q[0];
        assign child_count[0] = count_q[0];
        assign child_count[1] = count_q[1];
      end else begin : g_fetched
        logic [ENTRY_BITS-1:0] node_ahead;
        logic                  node_valid_ahead;
        logic [COUNT_BITS-1:0] count_ahead [2];
        logic [COUNT_BITS-1:0] way_count [2][2];

        for (genvar d = 0; d < 2; d++) begin : g_way
          for (genvar h = 0; h < 2; h++) begin : g_half
            assign way_count[d][h] = count_q[(k + 1)'({fetch_index[k-1], 1'(d), 1'(h)})];
          end
        end

        always_ff @(posedge clk) begin
          node_ahead <= step_direction[k-1] ? level_right[k-1] : level_left[k-1];
          node_valid_ahead <= level_child_valid[k-1][step_direction[k-1]];
          count_ahead[0] <= step_direction[k-1] ? way_count[1][0] : way_count[0][0];
          count_ahead[1] <= step_direction[k-1] ? way_count[1][1] : way_count[0][1];
        end

        assign node = node_ahead;
        assign node_valid = node_valid_ahead;
        assign child_count[0] = count_ahead[0];
        assign child_count[1] = count_ahead[1];
      end

      if (k == 0 && k + 1 < UPPER) begin : g_root_children
        assign left_child = flop_node[1];
        assign right_child = flop_node[2];
        assign child_valid = {flop_valid[2], flop_valid[1]};
      end else begin : g_fetched_children
        // the pair was fetched one step early, so the level below may have written one of its nodes at
        // that edge; the write is taken from registers
        localparam int CHILD_FIRST = 2 * FIRST + 1;
        localparam bit FLOP_CHILDREN = k + 1 < UPPER;

        logic [1:0]            way_valid [2];
        logic [1:0]            way_hit [2];
        logic                  below_writes;
        logic [1:0]            pair_valid_ahead;
        logic [1:0]            hit_ahead;
        logic                  written_valid;

        assign below_writes = level_active[k+1] & step_write[k+1];

        for (genvar d = 0; d < 2; d++) begin : g_way
          for (genvar h = 0; h < 2; h++) begin : g_half
            localparam int OFFSET = 2 * d + h;

            if (FLOP_CHILDREN) begin : g_flop
              assign way_valid[d][h] = flop_valid[CHILD_FIRST + int'((k + 1)'({fetch_index[k-1], 2'(OFFSET)}))];
            end else begin : g_memory
              assign way_valid[d][h] = upper_valid[(k + 1)'({fetch_index[k-1], 2'(OFFSET)})];
            end
            assign way_hit[d][h] = level_index[k+1][k:0] == (k + 1)'({fetch_index[k-1], 2'(OFFSET)});
          end
        end

        always_ff @(posedge clk) begin
          pair_valid_ahead <= step_direction[k-1] ? way_valid[1] : way_valid[0];
          hit_ahead <= {2{below_writes}} & (step_direction[k-1] ? way_hit[1] : way_hit[0]);
          written_valid <= step_valid[k+1];
        end

        assign child_valid[0] = hit_ahead[0] ? written_valid : pair_valid_ahead[0];
        assign child_valid[1] = hit_ahead[1] ? written_valid : pair_valid_ahead[1];

        // the memory level has its own bypass for the entries
        if (FLOP_CHILDREN) begin : g_flop_pair
          logic [ENTRY_BITS-1:0] way_node [2][2];
          logic [ENTRY_BITS-1:0] pair_ahead [2];
          logic [ENTRY_BITS-1:0] written_node;

          for (genvar d = 0; d < 2; d++) begin : g_way
            for (genvar h = 0; h < 2; h++) begin : g_half
              assign way_node[d][h] = flop_node[CHILD_FIRST + int'((k + 1)'({fetch_index[k-1], 1'(d), 1'(h)}))];
            end
          end

          always_ff @(posedge clk) begin
            pair_ahead[0] <= step_direction[k-1] ? way_node[1][0] : way_node[0][0];
            pair_ahead[1] <= step_direction[k-1] ? way_node[1][1] : way_node[0][1];
            written_node <= step_node[k+1];
          end

          assign left_child = hit_ahead[0] ? written_node : pair_ahead[0];
          assign right_child = hit_ahead[1] ? written_node : pair_ahead[1];
        end else begin : g_memory_pair
          assign left_child = upper_pair[ENTRY_BITS-1:0];
          assign right_child = upper_pair[PAIR_BITS-1:ENTRY_BITS];
        end
      end
    end else if (k == UPPER) begin : g_upper
      logic [k-1:0] here;

      assign here = level_index[k][k-1:0];
      assign node = here[0] ? upper_pair_q[PAIR_BITS-1:ENTRY_BITS] : upper_pair_q[ENTRY_BITS-1:0];
      assign node_valid = upper_valid[here];
      assign left_child = lower_pair[ENTRY_BITS-1:0];
      assign right_child = lower_pair[PAIR_BITS-1:ENTRY_BITS];
      assign child_valid = {lower_valid[{here, 1'b1}], lower_valid[{here, 1'b0}]};
      assign child_free = ~child_valid;
    end else begin : g_lower
      logic [k-1:0] here;

      assign here = level_index[k][k-1:0];
      assign node = here[0] ? lower_pair_q[PAIR_BITS-1:ENTRY_BITS] : lower_pair_q[ENTRY_BITS-1:0];
      assign node_valid = lower_valid[here];
      assign left_child = '0;
      assign right_child = '0;
      assign child_valid = 2'b00;
      assign child_free = 2'b00;
    end

    assign level_left[k] = left_child;
    assign level_right[k] = right_child;
    assign level_child_valid[k] = child_valid;

    if (k == 0) begin : g_root_step
      logic                  write_by [2];
      logic                  valid_by [2];
      logic [ENTRY_BITS-1:0] node_by [2];
      logic                  descend_by [2];
      logic                  direction_by [2];
      logic [ENTRY_BITS-1:0] carried_by [2];
      logic                  count_up_by [2];
      logic                  count_down_by [2];

      for (genvar r = 0; r < 2; r++) begin : g_case
        iba_heap_step #(
          .ENTRY_BITS (ENTRY_BITS),
          .LEAF       (1'b0)
        ) u_step (
          .active       ((r == 1) ? 1'b1 : insert),
          .mode         ((r == 1) ? remove_mode : INSERT),
          .carried      (carried_here),
          .node_valid   (node_valid),
          .node         (node),
          .child_valid  (child_valid),
          .left_child   (left_child),
          .right_child  (right_child),
          .child_free   (child_free),
          .node_write   (write_by[r]),
          .new_valid    (valid_by[r]),
          .new_node     (node_by[r]),
          .descend      (descend_by[r]),
          .direction    (direction_by[r]),
          .next_carried (carried_by[r]),
          .count_up     (count_up_by[r]),
          .count_down   (count_down_by[r])
        );
      end

      assign step_write[0] = remove ? write_by[1] : write_by[0];
      assign step_valid[0] = remove ? valid_by[1] : valid_by[0];
      assign step_node[0] = remove ? node_by[1] : node_by[0];
      assign step_descend[0] = remove ? descend_by[1] : descend_by[0];
      assign step_direction[0] = remove ? direction_by[1] : direction_by[0];
      assign step_carried[0] = remove ? carried_by[1] : carried_by[0];
      assign step_count_up[0] = remove ? count_up_by[1] : count_up_by[0];
      assign step_count_down[0] = remove ? count_down_by[1] : count_down_by[0];

      // an insertion only descends into a subtree with room
      assert property (@(posedge clk) disable iff (rst || !port_rst_n) insert && descend_by[0] |-> |child_free);
    end else begin : g_step
      iba_heap_step #(
        .ENTRY_BITS (ENTRY_BITS),
        .LEAF       (k == LOWER)
      ) u_step (
        .active       (level_active[k]),
        .mode         (level_mode[k]),
        .carried      (carried_here),
        .node_valid   (node_valid),
        .node         (node),
        .child_valid  (child_valid),
        .left_child   (left_child),
        .right_child  (right_child),
        .child_free   (child_free),
        .node_write   (step_write[k]),
        .new_valid    (step_valid[k]),
        .new_node     (step_node[k]),
        .descend      (step_descend[k]),
        .direction    (step_direction[k]),
        .next_carried (step_carried[k]),
        .count_up     (step_count_up[k]),
        .count_down   (step_count_down[k])
      );

      assert property (@(posedge clk) disable iff (rst || !port_rst_n)
                       level_active[k] && level_mode[k] == INSERT && step_descend[k] |-> |child_free);
    end
  end

  // head and the two nodes below it
  assign root = flop_node[0];
  assign root_valid = flop_valid[0];
  assign root_next = (start && step_write[0]) ? step_node[0] : flop_node[0];
  assign root_valid_next = (start && step_write[0]) ? step_valid[0] : flop_valid[0];
  assign top_left_vf = flop_node[1][LOCAL_BITS-1:0];
  assign top_right_vf = flop_node[2][LOCAL_BITS-1:0];
  assign top_valid = {flop_valid[2], flop_valid[1]};

  // memory levels
  iba_heap_memory #(
    .ENTRY_BITS   (ENTRY_BITS),
    .ADDRESS_BITS (ADDRESS_BITS),
    .NODES        (2**UPPER)
  ) u_upper (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_enable   (step_descend[UPPER-2]),
    .read_address  (ADDRESS_BITS'({fetch_index[UPPER-2], step_direction[UPPER-2]})),
    .pair          (upper_pair),
    .pair_q        (upper_pair_q),
    .step_active   (level_active[UPPER]),
    .step_write    (step_write[UPPER]),
    .step_index    (UPPER'(level_index[UPPER])),
    .step_valid    (step_valid[UPPER]),
    .step_node     (step_node[UPPER]),
    .valid         (upper_valid)
  );

  iba_heap_memory #(
    .ENTRY_BITS   (ENTRY_BITS),
    .ADDRESS_BITS (ADDRESS_BITS),
    .NODES        (2**LOWER)
  ) u_lower (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_enable   (step_descend[UPPER-1]),
    .read_address  (ADDRESS_BITS'({fetch_index[UPPER-1], step_direction[UPPER-1]})),
    .pair          (lower_pair),
    .pair_q        (lower_pair_q),
    .step_active   (level_active[LOWER]),
    .step_write    (step_write[LOWER]),
    .step_index    (LOWER'(level_index[LOWER])),
    .step_valid    (step_valid[LOWER]),
    .step_node     (step_node[LOWER]),
    .valid         (lower_valid)
  );

  // invariants
  assert property (@(posedge clk) disable iff (rst || !port_rst_n) (start && start_mode == INSERT) |-> !full);
  assert property (@(posedge clk) disable iff (rst || !port_rst_n) (start && start_mode != INSERT) |-> root_valid);
  assert property (@(posedge clk) disable iff (rst || !port_rst_n) start |=> !start);
  assert property (@(posedge clk) disable iff (rst || !port_rst_n) (level_active[LOWER] && level_mode[LOWER] == INSERT) |-> !g_level[LOWER].node_valid);

endmodule
