source [file dirname [info script]]/settings.tcl

set stage $::env(STAGE)
foreach lib $slow_libs { read_liberty $lib }
read_db $build/flow/$stage.odb

write_verilog $build/flow/$stage.v

# functional copy
# the scan outputs are tied to 0 in the source and carry the chains here, so they leave the copy, and so do
# the cells without a signal pin (taps, fill, decaps). The database is not written back.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*\]} [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}

set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap term [$master getMTerms] {
      expr {[$term getSigType] in {POWER GROUND} ? [continue] : [$term getName]}
    }]
    if {![llength $signals]} { lappend physical_masters [$master getName] }
  }
}
write_verilog -remove_cells $physical_masters $build/flow/${stage}_functional.v
