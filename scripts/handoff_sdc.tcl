# ------------------------------------------------------------------------------
# handoff_sdc.tcl
# Standalone constraints of one level and mode
# ------------------------------------------------------------------------------

# Run in sta with SDC_LIBS (the slow corner's), SDC_NETLIST, SDC_LEVEL,
# SDC_SPEF, SDC_PROJECT (the project's file of the mode) and SDC_OUT set.
#
# The port budgets are resolved in OpenSTA, so that each reference pin is a
# register that OpenSTA clocks. The layout tool's timer also clocks registers
# behind a clock gate whose test enable is held, and in shift it gave the ring
# ports such a reference pin, which OpenSTA then left unconstrained.

if {[catch {

  foreach library $::env(SDC_LIBS) {
    read_liberty $library
  }
  read_verilog $::env(SDC_NETLIST)
  link_design $::env(SDC_LEVEL)
  read_spef $::env(SDC_SPEF)

  set ::clock_tree_built 1
  read_sdc $::env(SDC_PROJECT)
  write_sdc -no_timestamp $::env(SDC_OUT).part

  set stream [open $::env(SDC_OUT).part]
  set text [read $stream]
  close $stream
  set stream [open $::env(SDC_OUT) w]
  puts $stream "# [file rootname [file tail $::env(SDC_PROJECT)]]: every value resolved on the routed layout"
  puts $stream "# Written by scripts/handoff_sdc.tcl from constraints/[file tail $::env(SDC_PROJECT)]"
  puts -nonewline $stream $text
  close $stream
  file delete $::env(SDC_OUT).part

} message]} {
  puts "handoff_sdc: FAIL $message"
  exit 1
}
