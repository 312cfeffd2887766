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
