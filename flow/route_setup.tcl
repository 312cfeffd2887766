source [file dirname [info script]]/settings.tcl

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $build/flow/$route_input.odb

# functional mode at both corners and shift mode beside it, so that repairs see the scan and reset paths
# that the functional case analysis hides
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
set scenes {slow fast shift_slow shift_fast}

source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $dont_use
set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites
set_routing_layers -signal $signal_layers -clock $clock_layers
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# memory pin edges
# A memory pin is 24 nm square, 24 nm short of the memory's M4 supply stripes. Where the router set its V4 on
# the M5 track just inside the memory, the via's M4 reached the stripe and shorted it (five shorts among 22
# markers at seven pins, run 014), so M5 is closed to vias along the inside of each pin edge. The track just
# outside stays open, and its via's M4 ends on the pin. The obstructions go again before a database is
# written.
set pin_edge_obstructions {}
proc close_memory_pin_edges {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer M5]
  set near [expr {round(0.024 * $dbu)}]
  set far [expr {round(0.24 * $dbu)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
      set x0 [expr {[$box xMax] - $far}]
      set x1 [expr {[$box xMax] - $near}]
    } else {
      set x0 [expr {[$box xMin] + $near}]
      set x1 [expr {[$box xMin] + $far}]
    }
    lappend ::pin_edge_obstructions [odb::dbObstruction_create $block $layer $x0 [$box yMin] $x1 [$box yMax]]
  }
}
proc open_memory_pin_edges {} {
  foreach obstruction $::pin_edge_obstructions { odb::dbObstruction_destroy $obstruction }
  set ::pin_edge_obstructions {}
}
close_memory_pin_edges

# supply pad sides
# Each via stack from the M2 rails to the M5 straps lands on an M3 pad 90 nm wide across the M3 direction and
# 34 nm tall. Its ends, 34 nm long, count as tips in the kit's design rule manual (section 3.12, rule M1.S.2,
# which holds for M3), so a signal beside an end needs 25 nm, and the next M3 track passes it at 23 nm on one
# side. M3 is closed for 25 nm beside each end over the pad's height while signals are routed; the
# obstructions go again with the memory pin edges' before a database is written.
set supply_pad_gap 0.025
set pad_side_obstructions {}
proc close_supply_pad_sides {} {
  set block [ord::get_db_block]
  set gap [expr {round($::supply_pad_gap * [$block getDbUnitsPerMicron])}]
  set m3 [[[ord::get_db] getTech] findLayer M3]
  set pads [dict create]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] || [set via [$sbox getBlockVia]] eq "NULL"} continue
        lassign [$sbox getViaXY] x y
        foreach box [$via getBoxes] {
          # a flat M3 shape of a via, shorter than a long edge across the M3 direction
          if {[$box getTechLayer] ne $m3 || [$box getDX] <= [$box getDY] || [$box getDY] > 36} continue
          set bounds [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          if {[dict exists $pads [list $x $y]]} {
            lassign [dict get $pads [list $x $y]] x0 y0 x1 y1
            lassign $bounds a0 b0 a1 b1
            set bounds [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
          }
          dict set pads [list $x $y] $bounds
        }
      }
    }
  }
  dict for {place bounds} $pads {
    lassign $bounds x0 y0 x1 y1
    lappend ::pad_side_obstructions [odb::dbObstruction_create $block $m3 [expr {$x0 - $gap}] $y0 $x0 $y1]
    lappend ::pad_side_obstructions [odb::dbObstruction_create $block $m3 $x1 $y0 [expr {$x1 + $gap}] $y1]
  }
  if {[dict size $pads] == 0} { error "route setup: no supply via with a flat M3 pad found" }
  puts "route setup: M3 closed beside [dict size $pads] supply via pads"
}
proc open_supply_pad_sides {} {
  foreach obstruction $::pad_side_obstructions { odb::dbObstruction_destroy $obstruction }
  set ::pad_side_obstructions {}
}
close_supply_pad_sides

# slack by scene, totals and the worst paths of a step
proc report_stage {stage} {
  set file $::build/flow/${stage}_summary.txt
  close [open $file w]
  foreach scene $::scenes {
    foreach side {max min} {
      set handle [open $file a]
      puts $handle "$scene $side"
      close $handle
      report_checks -scenes $scene -path_delay $side -format slack_only -digits 1 >> $file
    }
  }
  report_tns -digits 1 >> $file
  report_tns -min -digits 1 >> $file
  report_worst_slack -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_design_area >> $file
  foreach scene $::scenes {
    report_checks -scenes $scene -path_delay max -group_path_count 5 -digits 1 > $::build/flow/${stage}_paths_$scene.txt
    report_checks -scenes $scene -path_delay min -group_path_count 5 -digits 1 > $::build/flow/${stage}_hold_$scene.txt
  }
}

# markers of a congestion or router report: gcell edges over capacity, or rule violations
proc overflow_count {report} {
  if {![file exists $report]} { return 0 }
  set handle [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}

# what the route check reads: unrouted nets, router violations and the worst slacks
proc write_route_summary {drc_report summary} {
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
  }
  set violations 0
  if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
  }
  set handle [open $summary w]
  puts $handle "unrouted nets [llength $unrouted]"
  foreach name [lrange $unrouted 0 19] { puts $handle "unrouted $name" }
  puts $handle "router violations $violations"
  puts $handle [format "setup slack %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
  puts $handle [format "hold slack %.1f" [expr {[sta::worst_slack_cmd min] * 1e12}]]
  close $handle
}
