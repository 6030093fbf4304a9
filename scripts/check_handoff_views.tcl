# ------------------------------------------------------------------------------
# check_handoff_views.tcl
# Hand-off Liberty, netlist and SPEF at one corner
# ------------------------------------------------------------------------------

# Run in sta, one session per level and corner, with the VIEWS_* variables
# that the Makefile sets. VIEWS_LIBS are the kit's and the memories', whose
# own warnings are not the hand-off's. VIEWS_HANDOFF_LIBS are the hand-off's
# Liberty files, which must read without one.

set level   $::env(VIEWS_LEVEL)
set label   $::env(VIEWS_LABEL)
set failed  0

proc result {name passed figure} {
  global failed
  if {!$passed} {
    incr failed
  }
  puts [format "%s: %s %s" $name [expr {$passed ? "PASS" : "FAIL"}] $figure]
}

# Warnings and errors that a command prints
proc quietly {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$status} {
    append text "\nError: $message"
  }
  return [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}]
}

# A driver whose net reaches no input pin or output port is a dangling output
proc loaded {driver} {
  set nets [get_nets -quiet -of_objects [get_pins -quiet $driver]]
  foreach net $nets {
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      return 1
    }
    if {[llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      return 1
    }
  }
  return [expr {![llength $nets]}]
}

if {[catch {

  # ----------------------------------------------------------------------------
  # Liberty
  # ----------------------------------------------------------------------------

  foreach library $::env(VIEWS_LIBS) {
    read_liberty $library
  }
  foreach library $::env(VIEWS_HANDOFF_LIBS) {
    if {![file readable $library]} {
      error "no Liberty file $library"
    }
    set messages [quietly [list read_liberty $library]]
    result ${label}_liberty_[file rootname [file tail $library]] [expr {![llength $messages]}] \
      "[llength $messages] warnings"
    foreach message [lrange $messages 0 4] {
      puts "  $message"
    }
  }

  # ----------------------------------------------------------------------------
  # Netlist
  # ----------------------------------------------------------------------------

  set messages [quietly [list read_verilog $::env(VIEWS_NETLIST)]]
  lappend messages {*}[quietly [list link_design $level]]
  set unlinked 0
  foreach instance [get_cells *] {
    if {[$instance liberty_cell] eq "NULL"} {
      incr unlinked
    }
  }
  result ${label}_netlist [expr {![llength $messages] && !$unlinked && [llength [get_cells *]]}] \
    "[llength [get_cells *]] instances, $unlinked without a timing model, [llength $messages] warnings"
  foreach message [lrange $messages 0 4] {
    puts "  $message"
  }

  # The level's own timing view against the netlist's ports
  set cell [lindex [get_lib_cells -quiet */$level] 0]
  if {$cell eq ""} {
    error "no Liberty cell $level"
  }
  set view {}
  foreach port [get_lib_pins -quiet [get_full_name $cell]/*] {
    if {![$port is_bus] && ![$port is_bundle]} {
      lappend view "[get_name $port] [get_property $port direction]"
    }
  }
  set netlist {}
  foreach port [get_ports *] {
    lappend netlist "[get_name $port] [get_property $port direction]"
  }
  set only_view {}
  foreach entry $view {
    if {$entry ni $netlist} {
      lappend only_view $entry
    }
  }
  set only_netlist {}
  foreach entry $netlist {
    if {$entry ni $view} {
      lappend only_netlist $entry
    }
  }
  set differ [expr {[llength $only_view] + [llength $only_netlist]}]
  result ${label}_liberty_ports [expr {!$differ && [llength $view]}] \
    "[llength $view] pins of [get_full_name $cell], [llength $netlist] ports, $differ differ"
  foreach entry [lrange $only_view 0 4] {
    puts "  only in the view: $entry"
  }
  foreach entry [lrange $only_netlist 0 4] {
    puts "  only in the netlist: $entry"
  }

  # ----------------------------------------------------------------------------
  # Parasitics
  # ----------------------------------------------------------------------------

  if {![file readable $::env(VIEWS_SPEF)]} {
    error "no SPEF file $::env(VIEWS_SPEF)"
  }
  set messages [quietly [list read_spef $::env(VIEWS_SPEF)]]
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> whole]} {
    error "no annotation summary from report_parasitic_annotation"
  }

  # Drivers are listed one space in, and the loads of a partly annotated
  # driver two spaces in
  set missing {}
  set dangling 0
  set section ""
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partly]} {
      set section [expr {$partly eq "" ? "whole" : "partly"}]
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
      if {$section eq "partly" || [loaded $name]} {
        lappend missing $name
      } else {
        incr dangling
      }
    } elseif {![string match "  *" $line] && [string trim $line] ne ""} {
      set section ""
    }
  }
  result ${label}_spef [expr {![llength $messages] && ![llength $missing]}] \
    "[llength $missing] loaded nets unannotated, $dangling dangling outputs without wires, [llength $messages] warnings"
  foreach name [lrange $missing 0 4] {
    puts "  unannotated: $name"
  }
  foreach message [lrange $messages 0 4] {
    puts "  $message"
  }

} message]} {
  puts "${label}: FAIL cannot run: $message"
  exit 1
}

exit [expr {$failed ? 1 : 0}]
