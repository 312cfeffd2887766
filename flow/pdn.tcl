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

# the technology gives M8 and M9 no resistance, which stops the drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/flow/pdn.odb
