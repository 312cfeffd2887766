source [file dirname [info script]]/settings.tcl

foreach lib $slow_libs { read_liberty $lib }
read_db $::env(DATABASE)

set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -digits 3 $::env(OUTPUT)
