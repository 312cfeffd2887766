set route_input cts
source [file dirname [info script]]/route_setup.tcl

# global route
file delete -force $build/flow/route_congestion.rpt $build/flow/route_congestion_incremental.rpt \
  $build/flow/route_congestion_repaired.rpt
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/flow/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage route_global

# repair on the global routes, then the touched nets are routed again. Hold is padded further than at the
# clock tree stage, since these wires are estimates: endpoints left just above 8 ps came out up to 6.6 ps
# lower after detailed routing (run 017).
set route_hold_margin 12
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/flow/route_congestion_incremental.rpt
check_placement

# The incremental route keeps every untouched net where it lay, so the repair's new nets over the memories
# found their gcells full (4 one-track overflows after repair against 2 before it, run 014). The whole design
# is routed again for the gate. The markers of the incremental route stay in the database and a route without
# overflow would report them again, so they go first.
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} { odb::dbMarkerCategory_destroy $markers }
global_route -congestion_report_file $build/flow/route_congestion_repaired.rpt
estimate_parasitics -global_routing
report_stage route_repaired

# the whole route moves wires that the hold repair had counted on, and the endpoints it left just above the
# margin came out 4 ps under it (run 015); they are padded once more on the new routes
if {[sta::worst_slack_cmd min] * 1e12 < $route_hold_margin} {
  global_route -start_incremental
  repair_timing -hold -hold_margin $route_hold_margin
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/flow/route_congestion_repaired.rpt
  check_placement
  estimate_parasitics -global_routing
  report_stage route_repaired
}

# detailed routing starts only from a route that meets timing or nearly so, and without overflow beyond a
# single track or two at a gcell edge, which the global router's own rounds leave over the memory columns
# (one track over shard 0's usage memories with the 6 um grid) and the detailed router clears
set overflow_allowance 2
set overflow [overflow_count $build/flow/route_congestion_repaired.rpt]
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "global route: overflow %d (%d before repair), setup %.1f ps, hold %.1f ps" $overflow \
  [overflow_count $build/flow/route_congestion.rpt] $setup $hold]
if {$overflow > $overflow_allowance || $setup < $route_setup_floor || $hold < $route_hold_floor} {
  open_memory_pin_edges
  open_supply_pad_sides
  write_db $build/flow/route_global.odb
  error [format "global route: overflow %d, setup %.1f ps, hold %.1f ps; detailed routing needs %d at most, %.1f and %.1f" \
    $overflow $setup $hold $overflow_allowance $route_setup_floor $route_hold_floor]
}

# vias onto pins stay inside them from M1 to M4. On M4 that keeps them clear of the memories' supply stripes;
# on M1, where no signal wire runs, it keeps each V1 on the cell's own pin metal. A second call goes on from
# the first one's wires where a few markers are left.
detailed_route -output_drc $build/flow/route_drc.rpt -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M4 -verbose 1
if {[overflow_count $build/flow/route_drc.rpt] > 0} {
  detailed_route -output_drc $build/flow/route_drc.rpt -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M4 -verbose 1
}

# the routed database, before fill; the ECO stage goes on from it and writes the final database
open_memory_pin_edges
open_supply_pad_sides
write_db $build/flow/route.odb
write_def $build/flow/route.def

# timing on extracted wires, once the database is written
# a layout with opens or shorts yields no parasitics; the global-route estimate then stands in, and the
# route check fails on the router's violations anyway
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
  puts "extraction: $message"
  estimate_parasitics -global_routing
} else {
  write_spef $build/flow/route.spef
  read_spef $build/flow/route.spef
}
report_stage route_final
write_route_summary $build/flow/route_drc.rpt $build/flow/route_stage_summary.txt
