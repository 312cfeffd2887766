`timescale 1ns/1ps

module iba_floor_tb;
  import iba_pkg::*;

  logic                clk = 1'b0;
  logic                rst = 1'b1;
  logic                port_rst_n = 1'b0;
  logic                pick_valid = 1'b0;
  logic                pick_inprof = 1'b0;
  logic [TAG_BITS-1:0] pick_tag = '0;
  logic [BINS-1:0]     bins_inprof;
  logic [BINS-1:0]     bins_excess;
  logic [TAG_BITS-1:0] vtime_inprof;
  logic [TAG_BITS-1:0] vtime_excess;
  // meter time is not checked here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [METER_BITS-1:0] meter_time;
  /* verilator lint_on UNUSEDSIGNAL */

  // one shard's bins feed the virtual time directly
  logic                key_valid = 1'b0;
  logic                key_inprof = 1'b0;
  logic [BIN_BITS-1:0] key_bin = '0;
  logic                remove = 1'b0;
  logic                remove_inprof = 1'b0;
  logic [BIN_BITS-1:0] remove_bin = '0;

  int errors = 0;

  always #0.45 clk = ~clk;

  iba_tag_bins u_bins (
    .clk             (clk),
    .rst             (rst),
    .port_rst_n      (port_rst_n),
    .key_valid       (key_valid),
    .key_inprof      (key_inprof),
    .key_bin         (key_bin),
    .pick            (remove),
    .pick_inprof     (remove_inprof),
    .pick_bin        (remove_bin),
    .occupied_inprof (bins_inprof),
    .occupied_excess (bins_excess)
  );

  iba_vtime u_vtime (
    .clk          (clk),
    .rst          (rst),
    .port_rst_n   (port_rst_n),
    .time_tick    (1'b0),
    .pick_valid   (pick_valid),
    .pick_inprof  (pick_inprof),
    .pick_tag     (pick_tag),
    .bins_inprof  (bins_inprof),
    .bins_excess  (bins_excess),
    .meter_time   (meter_time),
    .vtime_inprof (vtime_inprof),
    .vtime_excess (vtime_excess)
  );

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("UNIT ERROR at %0t: %s", $time, message);
    end
  endtask

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  // one pick of the excess class, registered for one cycle
  task automatic pick_excess(input int tag);
    pick_valid = 1'b1;
    pick_inprof = 1'b0;
    pick_tag = TAG_BITS'(tag);
    cycles(1);
    pick_valid = 1'b0;
  endtask

  task automatic make_key(input bit inprof, input int tag);
    key_valid = 1'b1;
    key_inprof = inprof;
    key_bin = BIN_BITS'(tag >> 12);
    cycles(1);
    key_valid = 1'b0;
  endtask

  task automatic remove_key(input bit inprof, input int tag);
    remove = 1'b1;
    remove_inprof = inprof;
    remove_bin = BIN_BITS'(tag >> 12);
    cycles(1);
    remove = 1'b0;
  endtask

  initial begin
    cycles(3);
    rst = 1'b0;
    port_rst_n = 1'b1;
    cycles(12);

    // with no live key the delayed bin alone holds the virtual time: bin 0 ends at 4095
    pick_excess(9000);
    cycles(1);
    check(vtime_excess == 15'd4095, $sformatf("first pick moved the excess virtual time to %0d, floor 4095", vtime_excess));

    // eight cycles later the delayed bin is bin 1, so the same pick reaches 8191
    cycles(6);
    pick_excess(9000);
    cycles(1);
    check(vtime_excess == 15'd4095, $sformatf("pick seven cycles later moved the excess virtual time to %0d", vtime_excess));
    cycles(1);
    pick_excess(9000);
    cycles(1);
    check(vtime_excess == 15'd8191, $sformatf("pick nine cycles later moved the excess virtual time to %0d, floor 8191", vtime_excess));

    // a live key in bin 1 holds it there, whatever the pick
    make_key(1'b0, 5000);
    cycles(12);
    pick_excess(14000);
    cycles(1);
    check(vtime_excess == 15'd8191, $sformatf("live key in bin 1 let the excess virtual time reach %0d", vtime_excess));

    // the pick's own tag wins when it comes first
    remove_key(1'b0, 5000);
    make_key(1'b0, 9000);
    cycles(12);
    pick_excess(9500);
    cycles(1);
    check(vtime_excess == 15'd9500, $sformatf("pick ahead of the floor moved the excess virtual time to %0d, tag 9500", vtime_excess));

    // a pick behind the virtual time moves nothing, and the other class stays at 0
    pick_excess(9400);
    cycles(1);
    check(vtime_excess == 15'd9500, $sformatf("pick behind moved the excess virtual time to %0d", vtime_excess));
    check(vtime_inprof == '0, $sformatf("in-profile virtual time moved to %0d without a pick", vtime_inprof));

    // across the wrap: keys in bin 7 and bin 0 hold the virtual time at the end of bin 7
    remove_key(1'b0, 9000);
    for (int step = 0; step < 5; step++) begin
      cycles(10);
      pick_excess((vtime_excess + 4096) % 32768);
    end
    cycles(12);
    make_key(1'b0, 30000);
    make_key(1'b0, 1000);
    cycles(12);
    pick_excess(2000);
    cycles(1);
    check(vtime_excess == 15'd32767, $sformatf("keys across the wrap let the excess virtual time reach %0d, floor 32767", vtime_excess));
    remove_key(1'b0, 30000);
    cycles(12);
    pick_excess(2000);
    cycles(1);
    check(vtime_excess == 15'd2000, $sformatf("after the bin-7 key the excess virtual time is %0d, tag 2000", vtime_excess));

    // a pick of a key that was never counted fails the count's assertion
    if ($test$plusargs("bad=uncounted")) begin
      remove_key(1'b1, 0);
    end

    cycles(4);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL %0d errors", errors);
      $error("unit test failed");
    end
    $finish;
  end

  initial begin
    #100000;
    $error("watchdog");
    $finish;
  end

endmodule
