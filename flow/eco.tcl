set route_input route
source [file dirname [info script]]/route_setup.tcl

# the ECO stage: the last repairs on the routed database, with timing on wires extracted from it. It
# repairs slew, setup and hold, reroutes only the nets whose pins changed or moved, then fills the rows and
# writes the final database.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
  error "eco: the routed database gives no parasitics ($message)"
}
write_spef $build/flow/eco_input.spef
read_spef $build/flow/eco_input.spef
report_stage eco_before

# each net's pins and their cells' places, to find the nets that the repair touches
proc net_shapes {} {
  set shapes [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      lappend pins [list [$inst getName] [[$term getMTerm] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

# the route stage's markers sit where pins are walled in, and its second call moved none of them.
# Standard cells within half a micron of a marker move two sites, so that their nets count as touched and
# are routed afresh; the macros stay.
proc marker_boxes {report} {
  set boxes {}
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line match x0 y0 x1 y1]} {
      lappend boxes [list $x0 $y0 $x1 $y1]
    }
  }
  close $handle
  return $boxes
}

proc move_off_markers {boxes} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {round(2 * $::site_width * $dbu)}]
  set reach 0.5
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED" || [$master getType] ne "CORE"} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    foreach marker $boxes {
      lassign $marker mx0 my0 mx1 my1
      if {$x0 - $reach <= $mx1 && $mx0 <= $x1 + $reach && $y0 - $reach <= $my1 && $my0 <= $y1 + $reach} {
        $inst setLocation [expr {[$box xMin] + $step}] [$box yMin]
        incr moved
        break
      }
    }
  }
  return $moved
}

# the router can stop on a pin that it cannot reach, on a net that was not touched; those nets lose their
# wires too and the route runs again. A second call goes on from the first one's wires where markers are left.
proc route_touched {touched report} {
  foreach name $touched {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  file delete -force $report
  set route_args [list -output_drc $report -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M4 -verbose 1]
  if {[catch {detailed_route {*}$route_args} message]} {
    if {![string match *DRT-1231* $message]} { error $message }
    foreach {match name} [regexp -all -inline {net\s+(\S+)} $message] {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    detailed_route {*}$route_args
  }
  if {[overflow_count $report] > 0} {
    detailed_route {*}$route_args
  }

  # a pin that the router still cannot reach: the cells beside the markers move two sites, as in the route
  # stage, and the nets whose pins moved are routed afresh
  if {[overflow_count $report] > 0} {
    set shapes [net_shapes]
    global_route -start_incremental
    puts "eco: [move_off_markers [marker_boxes $report]] cells moved off the markers left after routing"
    detailed_placement
    foreach name [touched_nets $shapes [net_shapes]] {
      set wire [[[ord::get_db_block] findNet $name] getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route {*}$route_args
  }
}

proc touched_nets {before after} {
  set touched {}
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} { lappend touched $name }
  }
  return $touched
}

# the markers' cells, then repairs. Only what the extracted layout misses is repaired: slew,
# capacitance and fanout always, setup where its slack is negative, and hold under the margin below
global_route -start_incremental
set before [net_shapes]
set boxes [marker_boxes $build/flow/route_drc.rpt]
puts "eco: [move_off_markers $boxes] cells moved off [llength $boxes] router markers"
repair_design
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup
} else {
  puts [format "eco: setup slack %.1f ps, no setup repair" [expr {[sta::worst_slack_cmd max] * 1e12}]]
}
# hold under 7 ps is padded to 7 ps on the extracted wires, to keep the 6.6 ps of run 012 at sign-off;
# detailed routing had taken up to 6.7 ps of the route stage's 12 ps margin (run 017)
set eco_hold_target 7.0
if {[sta::worst_slack_cmd min] * 1e12 < $eco_hold_target} {
  repair_timing -hold -hold_margin $eco_hold_target
} else {
  puts [format "eco: hold slack %.1f ps, no hold repair" [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
detailed_placement
check_placement
set touched [touched_nets $before [net_shapes]]
puts "eco: [llength $touched] nets touched"

# the nets of the markers keep their wires unless their pins move: taken off, they got no new guides from
# the incremental global route and stayed unrouted (17 nets in a trial)
set drc_report $build/flow/eco_drc.rpt
if {[llength $touched]} {
  route_touched $touched $drc_report
} else {
  global_route -end_incremental
  file copy -force $build/flow/route_drc.rpt $drc_report
}

# every row filled between the taps
filler_placement $fill_cells
global_connect
check_placement

open_memory_pin_edges
open_supply_pad_sides
write_db $build/flow/final.odb
write_def $build/flow/final.def

# a layout with opens or shorts yields no parasitics; the global-route estimate then stands in, and the
# route check fails on the router's violations anyway
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
  puts "extraction: $message"
  estimate_parasitics -global_routing
} else {
  write_spef $build/flow/final.spef
  read_spef $build/flow/final.spef
}
report_stage eco_after
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/flow/eco_electrical.txt
report_clock_latency -scenes slow -digits 1 > $build/flow/final_clock.txt
write_route_summary $drc_report $build/flow/route_summary.txt
