source [file dirname [info script]]/settings.tcl

read_db $build/flow/place.odb
foreach lib $slow_libs { read_liberty $lib }
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use
set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock domain of a flop: the clock port reached back through buffers and clock gates
proc clock_port {term} {
  set net [$term getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# scan flops by domain, in a serpentine of horizontal bands so that neighbours in a chain sit close
set flops [dict create clk {} axi_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $flops $port]} { error "scan flop [$inst getName] is clocked from '$port'" }
  lassign [centre $inst] x y
  set band [expr {int($y / $scan_band_height)}]
  set along [expr {$band % 2 ? -$x : $x}]
  dict lappend flops $port [list $band $along $inst]
}
foreach port {clk axi_clk} {
  dict set flops $port [lmap entry [lsort -integer -index 0 [lsort -real -index 1 [dict get $flops $port]]] {
    lindex $entry 2
  }]
}

# chains balanced within one flop; the axi flops close the last chain
# The last core flop drives the first axi flop directly. The axi_clk tree ends about 200 ps before the clk
# tree, so the axi flop captures before the core flop launches and shift holds without a lockup latch, which
# would take half a clk period from the func path.
set core_flops [dict get $flops clk]
set axi_flops [dict get $flops axi_clk]
set total [expr {[llength $core_flops] + [llength $axi_flops]}]
set length [expr {$total / $scan_chains}]
set longer [expr {$total % $scan_chains}]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set size [expr {$length + ($chain < $longer)}]
  if {$chain == $scan_chains - 1} { set size [expr {$size - [llength $axi_flops]}] }
  lappend chains [lrange $core_flops $start [expr {$start + $size - 1}]]
  set start [expr {$start + $size}]
}
if {$start != [llength $core_flops]} { error "chains hold $start of [llength $core_flops] core flops" }

proc place_near {inst x y} {
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}

proc port_buffer {port name} {
  set bterm [$::block findBTerm $port]
  set box [$bterm getBBox]
  set x [expr {max([$box xMin] / double($::dbu), $::core_margin + 1.0)}]
  set y [expr {[$box yMin] / double($::dbu)}]
  set inst [odb::dbInst_create $::block [$::db findMaster $::scan_port_buffer] $name]
  place_near $inst $x $y
  return $inst
}

set scan_enable [[$block findBTerm scan_en] getNet]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  if {$chain == $scan_chains - 1} { lappend members {*}$axi_flops }

  # scan input through its own buffer at the pin
  set input [port_buffer "scan_in\[$chain\]" scan_in_buffer_$chain]
  [$input findITerm A] connect [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous [odb::dbNet_create $block scan_chain_${chain}_in]
  [$input findITerm Y] connect $previous

  foreach member $members {
    set shift_in [$member findITerm SI]
    $shift_in disconnect
    $shift_in connect $previous
    set previous [[$member findITerm QN] getNet]
  }

  # scan output: the tie of the unstitched netlist gives way to a buffer at the pin
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      if {![llength [lmap term [$tie getITerms] { expr {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL" ? 1 : [continue]} }]]} {
        odb::dbInst_destroy $tie
      }
    }
  }
  set output [port_buffer "scan_out\[$chain\]" scan_out_buffer_$chain]
  [$output findITerm A] connect $previous
  [$output findITerm Y] connect $out_net
  puts "scan: chain $chain holds [llength $members] flops"
}
puts "scan: [llength $core_flops] core and [llength $axi_flops] axi flops in $scan_chains chains"

global_connect
detailed_placement
check_placement

write_db $build/flow/stitch.odb
write_def $build/flow/stitch.def
