source [file dirname [info script]]/settings.tcl

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $build/flow/stitch.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# memory clock pins
# the memories stay on the register tree as ordinary sinks, each clock pin about 50 flops' load. Hung on
# buffers copied from the leaves after the tree was built, they loaded its upper nets with wire that the tree
# had not balanced (35.5 ps of skew on the routed layout of run 011, against 12 ps for the same netlist with
# the memories on the tree at the estimate of this stage).

# root near the centre of the L, where the paths to the far shards are equal
set centre_x [expr {5.0 * $die_width / 12}]
set centre_y [expr {5.0 * $die_height / 12}]
insert_buffer -net clk -buffer_cell $clock_root_buffer -location [list $centre_x $centre_y] \
  -buffer_name clock_root -net_name clock_centre

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_tree_skew


# constraints again, now on the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# the pin-edge halos were held for hold buffers, and are given to them now
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} { odb::dbBlockage_destroy $blockage }
}

# a memory input that shares its flop with other loads gets a branch of its own, so that its hold
# buffers go on that branch and not ahead of the flop's other paths
set branches 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [[$term getMTerm] getName] in {clk rclk wclk}} continue
    set net [$term getNet]
    if {$net eq "NULL" || [$net getITermCount] <= 2} continue
    set pin [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} [$inst getName]]] \
      -filter "name == [[$term getMTerm] getName]"]
    insert_buffer -buffer_cell $hold_branch_buffer -load_pins $pin -buffer_name memory_branch \
      -net_name memory_branch
    incr branches
  }
}
puts "clock: $branches memory inputs on branches of their own"

detailed_placement
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

report_clock_skew -digits 1 > $build/flow/cts_clock.txt
report_clock_latency -digits 1 >> $build/flow/cts_clock.txt
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 5 -digits 1 > $build/flow/cts_paths_$corner.txt
  report_checks -corner $corner -path_delay min -group_path_count 5 -digits 1 > $build/flow/cts_hold_$corner.txt
}
report_wns -digits 1 > $build/flow/cts_summary.txt
report_tns -digits 1 >> $build/flow/cts_summary.txt
report_worst_slack -min -digits 1 >> $build/flow/cts_summary.txt
report_design_area >> $build/flow/cts_summary.txt

write_db $build/flow/cts.odb
write_def $build/flow/cts.def
