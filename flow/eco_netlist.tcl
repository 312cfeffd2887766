source [file dirname [info script]]/settings.tcl

foreach lib $slow_libs { read_liberty $lib }
read_db $::env(DATABASE)
write_verilog $::env(NETLIST)

# functional copy without the scan outputs and the cells without a signal pin, as for the frozen flow's
# equivalence check; the database is not written back
if {[info exists ::env(FUNCTIONAL)]} {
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
  write_verilog -remove_cells $physical_masters $::env(FUNCTIONAL)
}
