source [file dirname [info script]]/settings.tcl

read_db $build/flow/pdn.odb
foreach lib $slow_libs { read_liberty $lib }
read_sdc $::env(SDC)
source $platform/setRC.tcl

# the clock estimate uses M5, where the tree will run, in place of the platform's mean figure
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites
set_routing_layers -signal $signal_layers -clock $clock_layers

# every port that switches gets its own buffer at the pin
buffer_ports -inputs -outputs

global_placement -timing_driven -density $place_density

# spare gates
# each shard gets its spares in the strip beside its heap levels, the inputs of each kind tied low through a
# tie cell of their own, and none of them is a flop, which the tree builder would refuse
source $build/flow/floorplan_boxes.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
proc put {inst x y} {
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}
# three columns across the strip, a row of ties and gates every few rows, two rows clear of both ends of the
# strip: the strip's ends lie off the row grid, and one row of clearance let the legalizer push a gate of
# shard 1 out of it (run 015)
set spare_count 0
dict for {shard strip} $eco_strips {
  lassign $strip x0 y0 x1 y1
  set slots {}
  foreach name $spare_masters {
    lappend slots [list tie $name]
    for {set k 0} {$k < $spares_per_master} {incr k} { lappend slots [list spare $name $k] }
  }
  set rows [expr {([llength $slots] + 2) / 3}]
  set step [expr {($y1 - $y0 - 4 * $row_height) / $rows}]
  set index 0
  foreach slot $slots {
    set x [expr {$x0 + ($index % 3) * ($x1 - $x0) / 3}]
    set y [expr {$y0 + 2 * $row_height + ($index / 3) * $step}]
    lassign $slot kind name k
    if {$kind eq "tie"} {
      set tie [odb::dbInst_create $block $tie_master spare_tie_${shard}_$name]
      put $tie $x $y
      set low [odb::dbNet_create $block spare_low_${shard}_$name]
      [$tie findITerm L] connect $low
    } else {
      set spare [odb::dbInst_create $block [[ord::get_db] findMaster $name] spare_${shard}_${name}_$k]
      put $spare $x $y
      foreach term [$spare getITerms] {
        if {[$term isInputSignal]} { $term connect $low }
      }
      incr spare_count
    }
    incr index
  }
}
set_dont_touch [get_nets spare_low_*]
set_dont_touch [get_cells spare_*]
puts "spares: $spare_count gates"

estimate_parasitics -placement
repair_design
detailed_placement
check_placement

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $build/flow/place_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/flow/place_hold.txt
report_wns -digits 1 > $build/flow/place_summary.txt
report_tns -digits 1 >> $build/flow/place_summary.txt
report_design_area >> $build/flow/place_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/flow/place_electrical.txt

write_db $build/flow/place.odb
write_def $build/flow/place.def
