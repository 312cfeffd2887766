source [file dirname [info script]]/settings.tcl

# one corner a session: with both loaded, the fast view takes the slow corner's clock-to-output
set corner $::env(CORNER)
foreach lib [set ${corner}_libs] { read_liberty $lib }
read_db $::env(DATABASE)

source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
  error "timing view: the database gives no parasitics ($message)"
}
write_spef $::env(SPEF)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -library_name nosaxa_iba_$corner $::env(LIBERTY)
