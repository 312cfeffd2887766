source [file dirname [info script]]/settings.tcl

read_db $build/flow/floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

proc excluded {name} {
  foreach pattern $::scan_excluded {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# every functional flop becomes its scan twin; shift-in loops to the flop's own output until the chains
# are stitched after placement, which keeps the function and leaves no input open
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {![dict exists $scan_twins $master]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && $master ni $scan_unswapped_masters && ![string match ICG* $master]} {
      error "flop $name of $master has no scan twin"
    }
    if {$master in $scan_unswapped_masters} { lappend kept $name }
    continue
  }
  if {[excluded $name]} {
    lappend kept $name
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $master]]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  [$scan findITerm D] connect $data
  [$scan findITerm CLK] connect $clock
  [$scan findITerm QN] connect $output
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $output
  if {$group ne "NULL"} { $group addInst $scan }
  incr swapped
}
puts "scan: $swapped flops swapped, [llength $kept] left out of the chains"
foreach name [lsort $kept] { puts "scan: not swapped $name" }

write_db $build/flow/scan.odb
