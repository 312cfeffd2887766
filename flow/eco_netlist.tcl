source [file dirname [info script]]/settings.tcl

foreach lib $slow_libs { read_liberty $lib }
read_db $::env(DATABASE)
write_verilog $::env(NETLIST)
