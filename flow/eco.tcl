set route_input final
source [file dirname [info script]]/route_setup.tcl

set block [ord::get_db_block]

# the sign-off run's parasitics serve only if they were extracted from this very layout
set spef_folder $::env(PARASITICS)/parasitics
set spef_slow $spef_folder/SS.spef
set spef_fast $spef_folder/FF.spef
if {[file exists $spef_slow] && [file exists $spef_fast] &&
    [file mtime $spef_slow] > [file mtime $build/flow/final.def]} {
  read_spef -corner slow $spef_slow
  read_spef -corner fast $spef_fast
  puts "eco: parasitics of $spef_folder"
} elseif {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
  puts "eco: no parasitics extracted ($message), global-route estimates instead"
  estimate_parasitics -global_routing
} else {
  write_spef $build/flow/eco.spef
  read_spef $build/flow/eco.spef
  puts "eco: parasitics extracted here"
}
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

remove_fillers
global_route -start_incremental
set before [net_shapes]
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
set after [net_shapes]

set touched {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} { lappend touched $name }
}
puts "eco: [llength $touched] nets touched"

foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# the router can stop on a pin it cannot reach on a net that was not touched; those nets lose their wires
# too and the route runs again
set drc_report $build/flow/eco_drc.rpt
if {[llength $touched]} {
  if {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
    if {![string match *DRT-1231* $message]} { error $message }
    set stuck [regexp -all -inline {net\s+(\S+)} $message]
    foreach {match name} $stuck {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    detailed_route -output_drc $drc_report -verbose 1
  }
} else {
  set drc_report $build/flow/route_drc.rpt
}

filler_placement $fill_cells
global_connect
check_placement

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
write_route_summary $drc_report
