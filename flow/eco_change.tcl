# the functional ECO on the final database: the patch of scripts/eco_compares.py brings in the changed logic,
# spares beside the heap levels take what they can, the rest goes into the ECO strips or beside its pins,
# only the new cells are legalized, and only the touched nets are routed again
set route_input final
source [file dirname [info script]]/route_setup.tcl
set eco $::env(ECO_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_spef $build/flow/final.spef

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]] }
  if {$net eq "NULL"} { error "eco: no net $name" }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]] }
  return $inst
}

# worst setup and hold slack at the changed registers and macro inputs
proc endpoint_pins {names} {
  set pins {}
  foreach {inst pin} $names {
    set found [find_inst $inst]
    if {$found ne "NULL" && [$found findITerm $pin] ne "NULL"} { lappend pins [get_pins "[$found getName]/$pin"] }
  }
  return $pins
}

proc endpoint_slack {pins} {
  set setup 1e9
  set hold 1e9
  foreach pin $pins {
    set value [get_property $pin slack_max]
    if {[string is double -strict $value]} { set setup [expr {min($setup, $value)}] }
    set value [get_property $pin slack_min]
    if {[string is double -strict $value]} { set hold [expr {min($hold, $value)}] }
  }
  return [list $setup $hold]
}

set changed {}
set handle [open $eco/patch_report.txt]
set in_list 0
foreach line [split [read $handle] "\n"] {
  if {$line eq "changed registers"} { set in_list 1; continue }
  if {$in_list && [llength $line] == 2 && [lindex $line 0] ne "port"} { lappend changed {*}$line }
}
close $handle
set before_pins [endpoint_pins $changed]
lassign [endpoint_slack $before_pins] setup_before hold_before
puts [format "eco: %d changed endpoints, setup %.1f ps, hold %.1f ps before" [llength $before_pins] $setup_before $hold_before]

# each net's pins and their cells' places, to find the nets that the change touches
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

# the touched nets lose their wires and are routed again; a pin without access on an untouched net stops
# the router (DRT-1231), and those nets are routed afresh too
proc route_touched {before report} {
  set block [ord::get_db_block]
  set touched {}
  dict for {name pins} [net_shapes] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} { lappend touched $name }
  }
  foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  file delete -force $report
  set route_args [list -output_drc $report -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M4 -verbose 1]
  if {[catch {detailed_route {*}$route_args} message]} {
    if {![string match *DRT-1231* $message]} { error $message }
    foreach {match name} [regexp -all -inline {net\s+(\S+)} $message] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    detailed_route {*}$route_args
  }
  if {[overflow_count $report] > 0} { detailed_route {*}$route_args }
  return $touched
}

# legalization with every frozen cell locked that keeps its place and size, so that only new and resized
# cells move
proc legalize_new {places} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name] &&
        [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

set places [dict create]
foreach inst [$block getInsts] { dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]] }

remove_fillers
global_route -start_incremental
set before [net_shapes]

# the patch: new nets and cells, their pins, the old pins that move, and the old cells left without loads
set handle [open $eco/patch.txt]
set lines [split [read $handle] "\n"]
close $handle
set added {}
foreach line $lines {
  lassign $line kind a b c
  switch -- $kind {
    net { odb::dbNet_create $block $a }
    add {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $b] [string map {[ \\[ ] \\]} $a]]
      lappend added $inst
    }
  }
}
foreach line $lines {
  lassign $line kind a b c
  switch -- $kind {
    connect { [[find_inst $a] findITerm $b] connect [find_net $c] }
    rewire {
      set iterm [[find_inst $a] findITerm $b]
      $iterm disconnect
      $iterm connect [find_net $c]
    }
  }
}
set removed 0
set changed_cells {}
foreach line $lines {
  if {[lindex $line 0] eq "remove"} {
    set inst [find_inst [lindex $line 1]]
    lappend changed_cells "removed [string map {\\[ [ \\] ]} [$inst getName]]"
    odb::dbInst_destroy $inst
    incr removed
  }
}

if {[info exists ::env(ECO_PATCH_ONLY)]} {
  write_db $eco/patched.odb
  exit
}

# a new cell goes to the middle of the cells on its nets, taken in the patch's order, inputs first. A
# copied cone reaches from its registers to its endpoint, so a few passes are made to draw its cells
# together.
proc neighbours_centre {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$net getITermCount] > 40} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} continue
      lassign [$cell getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} { return {} }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set core [$block getCoreArea]
proc clamp {value low high} { return [expr {max($low, min($high, $value))}] }
foreach pass {1 2 3 4 5 6} {
  foreach inst $added {
    set centre [neighbours_centre $inst]
    if {$centre eq {}} { set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]] }
    $inst setLocation [clamp [lindex $centre 0] [$core xMin] [$core xMax]] [clamp [lindex $centre 1] [$core yMin] [$core yMax]]
    $inst setPlacementStatus PLACED
  }
}

# spares of the same function near a new cell take its place; their inputs leave the tie net
proc family {master} { return [regsub {x[0-9]+(p[0-9]+)?(f)?_ASAP7_75t_(L|SL|R)$} $master {}] }
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match spare_tie_* [$inst getName]]} { lappend spares $inst }
}
set spare_reach [expr {round(15.0 * $dbu)}]
set used_spares 0
set kept {}
foreach inst $added {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isCoreAutoPlaceable] || [string match DFF* $master]} { lappend kept $inst; continue }
  lassign [$inst getLocation] x y
  set best {}
  set best_distance $spare_reach
  foreach spare $spares {
    if {[family [[$spare getMaster] getName]] ne [family $master]} continue
    lassign [$spare getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} { set best $spare; set best_distance $distance }
  }
  set same_pins [expr {$best ne {} && [lsort [lmap t [[$best getMaster] getMTerms] {$t getName}]] eq
                       [lsort [lmap t [[$inst getMaster] getMTerms] {$t getName}]]}]
  if {!$same_pins} { lappend kept $inst; continue }
  $best setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set target [$best findITerm [[$iterm getMTerm] getName]]
    $iterm disconnect
    if {[$target getNet] ne "NULL"} { [$target getNet] setDoNotTouch 0 }
    $target disconnect
    $target connect $net
  }
  odb::dbInst_destroy $inst
  set spares [lsearch -all -inline -not -exact $spares $best]
  incr used_spares
}
set added $kept

# the ECO strips hold the new cells whose pins are near them
source $build/flow/floorplan_boxes.tcl
set strip_reach 10.0
set in_strips 0
foreach inst $added {
  lassign [$inst getLocation] x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  dict for {shard strip} $eco_strips {
    lassign $strip x0 y0 x1 y1
    set near_x [clamp $x $x0 [expr {$x1 - 1.0}]]
    set near_y [clamp $y $y0 [expr {$y1 - 0.3}]]
    if {abs($near_x - $x) + abs($near_y - $y) <= $strip_reach} {
      $inst setLocation [expr {round($near_x * $dbu)}] [expr {round($near_y * $dbu)}]
      incr in_strips
      break
    }
  }
}
puts "eco: [llength $added] new cells, $used_spares spares used, $in_strips new cells in the strips, $removed cells removed"

# the global placer spreads the new cells from those starts into the free sites around the frozen cells,
# which stay fixed; the legalizer alone moved thousands of cells over a dozen rows
set fixed {}
foreach inst [$block getInsts] {
  if {[dict exists $places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend fixed $inst
  }
}
global_placement -skip_initial_place -density $place_density
foreach inst $fixed { $inst setPlacementStatus PLACED }

# only the new cells move: every other cell is locked for the legalizer
legalize_new $places

# frozen cells keep their masters and their sites through every repair below: the resizer legalizes the
# buffers that it inserts by shifting the cells beside them a site or two, and those beside them are mostly
# frozen cells, so they are locked and marked dont-touch until the last round
set kept_sizes {}
set kept_places {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} continue
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept_sizes $inst
  }
  if {[$inst getPlacementStatus] eq "PLACED" && [lindex [dict get $places $name] 0] eq [$inst getLocation]} {
    $inst setPlacementStatus LOCKED
    lappend kept_places $inst
  }
}

# timing repair only where a scene is negative. The old nets keep their extracted parasitics, and the nets
# whose pins changed get estimates; estimates for every net read 250 ps worse than the extraction and made
# the repair resize a third of the design.
set setup_now [sta::worst_slack_cmd max]
set hold_now [sta::worst_slack_cmd min]
puts [format "eco: setup %.1f ps, hold %.1f ps after placement" [expr {$setup_now * 1e12}] [expr {$hold_now * 1e12}]]
# the new logic is a tenth of the design, so repair may spend area well past the default's trade of
# area against period
set_opt_config -area_per_period 20
repair_design
if {$setup_now < 0} { repair_timing -setup }
if {[sta::worst_slack_cmd min] < 0} { repair_timing -hold -hold_margin 0 }
legalize_new $places
check_placement

set drc_report $eco/eco_drc.rpt
set touched [route_touched $before $drc_report]

# a second round on the extracted wires: setup repair where it is negative, and new cells within half a
# micron of a router marker moved two sites, so that their nets are routed afresh
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/eco_round.spef
read_spef $eco/eco_round.spef
proc drc_markers {report} {
  set markers {}
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line match x0 y0 x1 y1]} {
      lappend markers [list $x0 $y0 $x1 $y1]
    }
  }
  close $handle
  return $markers
}
set markers [drc_markers $drc_report]
puts [format "eco: setup %.1f ps, hold %.1f ps and %d router markers after the first route" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] [llength $markers]]
foreach round {2 3 4} {
  if {[sta::worst_slack_cmd max] >= 0 && [llength $markers] == 0} break
  global_route -start_incremental
  set before [net_shapes]
  set step [expr {round(2 * $site_width * $dbu)}]
  foreach inst [$block getInsts] {
    if {[dict exists $places [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    set box [$inst getBBox]
    foreach marker $markers {
      lassign $marker mx0 my0 mx1 my1
      if {[$box xMin] / double($dbu) - 0.5 <= $mx1 && $mx0 <= [$box xMax] / double($dbu) + 0.5 &&
          [$box yMin] / double($dbu) - 0.5 <= $my1 && $my0 <= [$box yMax] / double($dbu) + 0.5} {
        $inst setLocation [expr {[$box xMin] + $step}] [$box yMin]
        break
      }
    }
  }
  if {[sta::worst_slack_cmd max] < 0} { repair_timing -setup }
  if {[sta::worst_slack_cmd min] < 0} { repair_timing -hold -hold_margin 0 }
  legalize_new $places
  check_placement
  set touched [lsort -unique [concat $touched [route_touched $before $drc_report]]]
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $eco/eco_round.spef
  read_spef $eco/eco_round.spef
  set markers [drc_markers $drc_report]
  puts [format "eco: setup %.1f ps, hold %.1f ps and %d router markers after round %d" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] [llength $markers] $round]
}

foreach inst $kept_sizes { $inst setDoNotTouch 0 }
foreach inst $kept_places { $inst setPlacementStatus PLACED }

# placed cells that moved or changed size, against the start
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} continue
  lassign [dict get $places $name] location master
  set plain [string map {\\[ [ \\] ]} $name]
  if {$location ne [$inst getLocation]} { incr moved; lappend changed_cells "moved $plain" }
  if {$master ne [[$inst getMaster] getName]} { incr resized; lappend changed_cells "resized $plain" }
}
set handle [open $eco/eco_changed.txt w]
puts $handle [join $changed_cells "\n"]
close $handle

filler_placement $fill_cells
global_connect
check_placement

open_memory_pin_edges
open_supply_pad_sides
write_db $eco/eco_final.odb
write_def $eco/eco_final.def
write_verilog $eco/eco_final.v

if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
  puts "extraction: $message"
  estimate_parasitics -global_routing
} else {
  write_spef $eco/eco_final.spef
  read_spef $eco/eco_final.spef
}
set after_pins [endpoint_pins $changed]
foreach inst $added {
  if {[$inst findITerm D] ne "NULL"} { lappend after_pins [get_pins "[$inst getName]/D"] }
}
lassign [endpoint_slack $after_pins] setup_after hold_after
write_route_summary $drc_report $eco/eco_route_summary.txt

set handle [open $eco/eco_summary.txt w]
puts $handle "cells added [expr {[llength $added] + $used_spares}] ([llength $added] new, $used_spares spares)"
puts $handle "cells removed $removed"
puts $handle "cells moved $moved"
puts $handle "cells resized $resized"
puts $handle "nets rerouted [llength $touched]"
puts $handle [format "changed endpoints setup slack before %.1f ps after %.1f ps" $setup_before $setup_after]
puts $handle [format "changed endpoints hold slack before %.1f ps after %.1f ps" $hold_before $hold_after]
puts $handle [format "worst setup slack %.1f ps, hold %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
close $handle
