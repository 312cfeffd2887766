module iba_vtime
  import iba_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  // raw port reset, read only by the assertions
  input  logic                  port_rst_n,
  input  logic                  time_tick,

  input  logic                  pick_valid,
  input  logic                  pick_inprof,
  input  logic [TAG_BITS-1:0]   pick_tag,

  // bins that hold live keys, ORed over the shards
  input  logic [BINS-1:0]       bins_inprof,
  input  logic [BINS-1:0]       bins_excess,

  output logic [METER_BITS-1:0] meter_time,
  output logic [TAG_BITS-1:0]   vtime_inprof,
  output logic [TAG_BITS-1:0]   vtime_excess
);

  // tick, both edges count
  logic tick_synced;
  logic tick_previous;

  iba_sync #(.WIDTH(1)) u_tick_sync (
    .clk      (clk),
    .async_in (time_tick),
    .sync_out (tick_synced)
  );

  // follows the synchronizer through reset, so the first level seen after reset is no edge
  always_ff @(posedge clk) begin
    tick_previous <= tick_synced;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      meter_time <= '0;
    end else if (tick_synced != tick_previous) begin
      meter_time <= meter_time + 1'b1;
    end
  end

  // class virtual times move forward only: the tag is ahead when (tag - vtime) mod 2^15 lies in [1, 2^14),
  // written as an inequality and a compare of the low bits rather than a subtraction
  function automatic logic tag_ahead(input logic [TAG_BITS-1:0] tag, input logic [TAG_BITS-1:0] vtime);
    logic low_below;
    low_below = tag[TAG_BITS-2:0] < vtime[TAG_BITS-2:0];
    return (tag != vtime) & ~(tag[TAG_BITS-1] ^ vtime[TAG_BITS-1] ^ low_below);
  endfunction

  // shard bins cross the die, so they are registered on arrival
  logic [BINS-1:0] bins_inprof_q;
  logic [BINS-1:0] bins_excess_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      bins_inprof_q <= '0;
      bins_excess_q <= '0;
    end else begin
      bins_inprof_q <= bins_inprof;
      bins_excess_q <= bins_excess;
    end
  end

  // a key that the bins do not show yet was made from a virtual time of the last few cycles, so the bin
  // of the virtual time eight cycles ago plus one stands in for it
  localparam int DELAY = 8;

  // bin of vtime + 1, without the full addition
  function automatic logic [BIN_BITS-1:0] bin_after(input logic [TAG_BITS-1:0] vtime);
    return vtime[TAG_BITS-1 -: BIN_BITS] + BIN_BITS'(&vtime[TAG_BITS-BIN_BITS-1:0]);
  endfunction

  logic [BIN_BITS-1:0] delayed_inprof [DELAY];
  logic [BIN_BITS-1:0] delayed_excess [DELAY];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int d = 0; d < DELAY; d++) begin
        delayed_inprof[d] <= '0;
        delayed_excess[d] <= '0;
      end
    end else begin
      delayed_inprof[0] <= bin_after(vtime_inprof);
      delayed_excess[0] <= bin_after(vtime_excess);
      for (int d = 1; d < DELAY; d++) begin
        delayed_inprof[d] <= delayed_inprof[d-1];
        delayed_excess[d] <= delayed_excess[d-1];
      end
    end
  end

  // floor: the last tag of the oldest occupied bin, scanning forward from the bin of vtime - 4095, which is
  // the bin before that of vtime + 1; the delayed bin is always occupied, so the scan always ends
  function automatic logic [TAG_BITS-1:0] floor_tag(input logic [BINS-1:0] occupied, input logic [TAG_BITS-1:0] vtime);
    logic [BIN_BITS-1:0] first;
    logic [BIN_BITS-1:0] found;
    first = bin_after(vtime) - 1'b1;
    found = first;
    for (int k = BINS - 1; k >= 0; k--) begin
      if (occupied[first + BIN_BITS'(k)]) begin
        found = first + BIN_BITS'(k);
      end
    end
    return {found, {(TAG_BITS - BIN_BITS){1'b1}}};
  endfunction

  logic [BINS-1:0]     occupied_inprof;
  logic [BINS-1:0]     occupied_excess;
  logic [TAG_BITS-1:0] floor_inprof;
  logic [TAG_BITS-1:0] floor_excess;

  assign occupied_inprof = bins_inprof_q | (BINS'(1) << delayed_inprof[DELAY-1]);
  assign occupied_excess = bins_excess_q | (BINS'(1) << delayed_excess[DELAY-1]);
  assign floor_inprof = floor_tag(occupied_inprof, vtime_inprof);
  assign floor_excess = floor_tag(occupied_excess, vtime_excess);

  // the pick's tag or the floor, whichever comes first, and only when it is ahead
  function automatic logic [TAG_BITS-1:0] advance(input logic [TAG_BITS-1:0] tag, input logic [TAG_BITS-1:0] floor,
                                                  input logic [TAG_BITS-1:0] vtime, input logic picked);
    if (!picked || !tag_ahead(tag, vtime) || !tag_ahead(floor, vtime)) begin
      return vtime;
    end else if (tag_older(floor, tag)) begin
      return floor;
    end else begin
      return tag;
    end
  endfunction

  logic [TAG_BITS-1:0] vtime_inprof_next;
  logic [TAG_BITS-1:0] vtime_excess_next;

  assign vtime_inprof_next = advance(pick_tag, floor_inprof, vtime_inprof, pick_valid & pick_inprof);
  assign vtime_excess_next = advance(pick_tag, floor_excess, vtime_excess, pick_valid & ~pick_inprof);

  always_ff @(posedge clk) begin
    if (rst) begin
      vtime_inprof <= '0;
      vtime_excess <= '0;
    end else begin
      vtime_inprof <= vtime_inprof_next;
      vtime_excess <= vtime_excess_next;
    end
  end

  // forward only, and never past the floor
  assert property (@(posedge clk) disable iff (rst || !port_rst_n)
                   vtime_inprof_next != vtime_inprof |-> tag_ahead(vtime_inprof_next, vtime_inprof) && !tag_older(floor_inprof, vtime_inprof_next));
  assert property (@(posedge clk) disable iff (rst || !port_rst_n)
                   vtime_excess_next != vtime_excess |-> tag_ahead(vtime_excess_next, vtime_excess) && !tag_older(floor_excess, vtime_excess_next));
  assert property (@(posedge clk) disable iff (rst || !port_rst_n)
                   !$past(rst) && vtime_inprof != $past(vtime_inprof) |-> tag_ahead(vtime_inprof, $past(vtime_inprof)));
  assert property (@(posedge clk) disable iff (rst || !port_rst_n)
                   !$past(rst) && vtime_excess != $past(vtime_excess) |-> tag_ahead(vtime_excess, $past(vtime_excess)));

endmodule
