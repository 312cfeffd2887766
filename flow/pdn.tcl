source [file dirname [info script]]/settings.tcl

read_db $build/flow/scan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, thin straps down low, a heavy mesh on M8 and M9 for the bumps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_m5_pitch -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_m6_pitch -offset 1.0
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.128 -pitch $strap_m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the default via arrays above M6 break the cut spacing rules, so the cut pitch is given
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macro grids: M5 straps across each memory's M4 supply stripes
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $edge_halo $edge_halo $edge_halo $edge_halo]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_m5_pitch -offset 0.6
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# Each stack from the M2 rails to the M5 straps lands on M3 in a pad 90 nm wide across the M3 direction and
# 34 nm tall, whose short ends count as tips in the kit's design rule manual (section 3.12, rule M1.S.2, which
# holds for M3): a signal on the next M3 track, 23 nm away, breaks the 25 nm tip-to-side gap. A supply patch
# makes each pad 38 nm tall, so that all of its edges are longer than 36 nm and the side-to-side gap of 18 nm
# holds beside it.
set pad_height [expr {round(0.038 * [[ord::get_db_block] getDbUnitsPerMicron])}]
set m3 [[ord::get_db_tech] findLayer M3]
set padded 0
foreach net_name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    # the stack's two vias share its M3 pad: one patch a place, across the wider of their M3 shapes
    set pads [dict create]
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [set via [$sbox getBlockVia]] eq "NULL"} continue
      lassign [$sbox getViaXY] x y
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne $m3 || [$box getDY] >= $pad_height || [$box getDX] <= [$box getDY]} continue
        set place [list $x [expr {$y + ([$box yMin] + [$box yMax]) / 2}]]
        set left [expr {$x + [$box xMin]}]
        set right [expr {$x + [$box xMax]}]
        if {[dict exists $pads $place]} {
          lassign [dict get $pads $place] was_left was_right
          set left [expr {min($left, $was_left)}]
          set right [expr {max($right, $was_right)}]
        }
        dict set pads $place [list $left $right]
      }
    }
    dict for {place span} $pads {
      lassign $place x middle
      lassign $span left right
      odb::dbSBox_create $swire $m3 $left [expr {$middle - $pad_height / 2}] $right [expr {$middle + $pad_height / 2}] "DRCFILL"
      incr padded
    }
  }
}
if {$padded == 0} { error "pdn: no supply via with a flat M3 pad found" }
puts "pdn: $padded M3 pads of supply vias made $pad_height nm tall"

# the technology gives M8 and M9 no resistance, which stops the drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/flow/pdn.odb
