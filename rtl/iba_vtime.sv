module iba_vtime
  import iba_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  time_tick,

  input  logic                  pick_valid,
  input  logic                  pick_inprof,
  input  logic [TAG_BITS-1:0]   pick_tag,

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

  logic advance_inprof;
  logic advance_excess;

  assign advance_inprof = pick_valid & pick_inprof & tag_ahead(pick_tag, vtime_inprof);
  assign advance_excess = pick_valid & ~pick_inprof & tag_ahead(pick_tag, vtime_excess);

  always_ff @(posedge clk) begin
    if (rst) begin
      vtime_inprof <= '0;
      vtime_excess <= '0;
    end else begin
      if (advance_inprof) begin
        vtime_inprof <= pick_tag;
      end
      if (advance_excess) begin
        vtime_excess <= pick_tag;
      end
    end
  end

endmodule
