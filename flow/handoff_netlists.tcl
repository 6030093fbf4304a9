# ------------------------------------------------------------------------------
# handoff_netlists.tcl
# Final netlists of one level, with and without supplies
# ------------------------------------------------------------------------------

# Run with PFE_DB, PFE_LIBS, PFE_NETLIST and PFE_PG_NETLIST set

foreach lib $::env(PFE_LIBS) {
  read_liberty $lib
}
read_db $::env(PFE_DB)

# Fill, decap and tap cells have no timing view, so only the netlist with
# supplies keeps them
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock] && [get_lib_cells -quiet [$master getName]] eq ""} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(PFE_NETLIST)
write_verilog -include_pwr_gnd $::env(PFE_PG_NETLIST)

foreach netlist [list $::env(PFE_NETLIST) $::env(PFE_PG_NETLIST)] {
  set stream [open $netlist]
  set text [read $stream]
  close $stream
  set stream [open $netlist w]
  puts $stream "// Written by flow/handoff_netlists.tcl from the routed layout"
  puts -nonewline $stream $text
  close $stream
}
