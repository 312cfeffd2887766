source [file dirname [info script]]/settings.tcl

foreach lib $slow_libs { read_liberty $lib }
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

write_abstract_lef -bloat_occupied_layers $::env(LEF)
write_verilog $::env(NETLIST)

# pin order
# Pins on the notch stop a gap short of it, so a pin counts as on an edge within that gap. The order runs
# along each edge as the integration notes give it: west from north to south, south from west to east,
# and both notch edges from the inner corner outwards.
proc pin_edge {box} {
  global die_width die_height notch_x notch_y notch_pin_gap
  set epsilon [expr {$notch_pin_gap + 0.001}]
  lassign $box x0 y0 x1 y1
  if {$x0 < $epsilon} { return west }
  if {$y0 < $epsilon} { return south }
  if {abs($y1 - $notch_y) < $epsilon && $x0 >= $notch_x - $epsilon} { return notch_horizontal }
  if {abs($x1 - $notch_x) < $epsilon && $y0 >= $notch_y - $epsilon} { return notch_vertical }
  if {abs($y1 - $die_height) < $epsilon} { return north }
  if {abs($x1 - $die_width) < $epsilon} { return east }
  error "pin box $box touches no edge of the outline"
}

set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set box [lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {
        expr {double($value) / $dbu}
      }]
      lassign $box x0 y0 x1 y1
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      set edge [pin_edge $box]
      switch $edge {
        west { set along [expr {-$y}] }
        south - notch_horizontal - north { set along $x }
        notch_vertical - east { set along $y }
      }
      lappend rows [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] \
        [[$shape getTechLayer] getName] $x $y]
    }
  }
}

set rows [lsort -command {apply {{a b} {
  set rank {west 0 south 1 notch_horizontal 2 notch_vertical 3 north 4 east 5}
  set order [expr {[dict get $rank [lindex $a 0]] - [dict get $rank [lindex $b 0]]}]
  if {$order != 0} { return $order }
  return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1] ? 1 : 0}]
}}} $rows]

set handle [open $::env(PIN_ORDER) w]
puts $handle "pin,direction,edge,order,layer,x_um,y_um"
set previous {}
foreach row $rows {
  lassign $row edge along name direction layer x y
  if {$edge ne $previous} { set order 0; set previous $edge }
  incr order
  puts $handle [format "%s,%s,%s,%d,%s,%.3f,%.3f" $name $direction $edge $order $layer $x $y]
}
close $handle
puts "pin order: [llength $rows] pins"
