module iba_heap_memory #(
  parameter int ENTRY_BITS = 23,
  parameter int ADDRESS_BITS = 5,
  parameter int NODES = 32,
  localparam int PAIR_BITS = 2 * ENTRY_BITS,
  localparam int INDEX_BITS = $clog2(NODES)
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [PAIR_BITS-1:0]  pair,
  output logic [PAIR_BITS-1:0]  pair_q,
  input  logic                  step_active,
  input  logic                  step_write,
  input  logic [INDEX_BITS-1:0] step_index,
  input  logic                  step_valid,
  input  logic [ENTRY_BITS-1:0] step_node,
  output logic [NODES-1:0]      valid
);

  // a step result is written one cycle after its step
  logic                    pending_valid;
  logic [ADDRESS_BITS-1:0] pending_address;
  logic                    pending_half;
  logic [1:0]              write_halves;
  logic [ENTRY_BITS-1:0]   pending_entry;
  logic                    last_valid;
  logic [ADDRESS_BITS-1:0] last_address;
  logic                    last_half;
  logic [ENTRY_BITS-1:0]   last_entry;
  logic [ADDRESS_BITS-1:0] read_address_q;
  logic [PAIR_BITS-1:0]    read_data;
  logic [PAIR_BITS-1:0]    after_last;
  logic                    gated_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
      last_valid <= 1'b0;
    end else begin
      pending_valid <= step_active & step_write;
      last_valid <= pending_valid;
    end
  end

  // qualified by the valid bits and by the read that the next cycle uses; the halves are kept apart for
  // the write mask, which loads them with every mask pin
  always_ff @(posedge clk) begin
    pending_address <= ADDRESS_BITS'(step_index >> 1);
    pending_half <= step_index[0];
    write_halves <= {step_index[0], ~step_index[0]};
    pending_entry <= step_node;
    last_address <= pending_address;
    last_half <= pending_half;
    last_entry <= pending_entry;
    read_address_q <= read_address;
    pair_q <= pair;
  end

  // validity in flip-flops
  iba_clock_gate u_gate (
    .clk         (clk),
    .enable      (step_active | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      valid <= '0;
    end else if (step_write) begin
      valid[step_index] <= step_valid;
    end
  end

  // the macro returns the old word when a write lands at the edge of the read, so both the write at that
  // edge and the one at the next edge are taken from registers
  always_comb begin
    after_last = read_data;
    if (last_valid && last_address == read_address_q) begin
      if (last_half) begin
        after_last[PAIR_BITS-1:ENTRY_BITS] = last_entry;
      end else begin
        after_last[ENTRY_BITS-1:0] = last_entry;
      end
    end
    pair = after_last;
    if (pending_valid && pending_address == read_address_q) begin
      if (pending_half) begin
        pair[PAIR_BITS-1:ENTRY_BITS] = pending_entry;
      end else begin
        pair[ENTRY_BITS-1:0] = pending_entry;
      end
    end
  end

  if (ENTRY_BITS == 23) begin : g_rf32x46
    iba_ram_rf32x46 u_ram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data),
      .write_enable  (pending_valid),
      .write_address (pending_address),
      .write_data    ({pending_entry, pending_entry}),
      .write_halves  (write_halves)
    );
  end else begin : g_rf64x64
    iba_ram_rf64x64 u_ram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data),
      .write_enable  (pending_valid),
      .write_address (pending_address),
      .write_data    ({pending_entry, pending_entry}),
      .write_halves  (write_halves)
    );
  end

endmodule
