source [file dirname [info script]]/settings.tcl

read_db $build/flow/pdn.odb
foreach lib $slow_libs { read_liberty $lib }
read_sdc $::env(SDC)
source $platform/setRC.tcl

# the clock estimate uses M5, where the tree will run, in place of the platform's mean figure
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# every port that switches gets its own buffer at the pin
buffer_ports -inputs -outputs

global_placement -timing_driven -density $place_density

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
