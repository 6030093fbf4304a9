# ------------------------------------------------------------------------------
# handoff_corner.tcl
# One corner's parasitics and timing view of a level
# ------------------------------------------------------------------------------

# Run with PFE_DB, PFE_LIBS (the corner's libraries), PFE_CORNER, PFE_RULES
# and PFE_SPEF set. PFE_VIEW_SDC, PFE_LIBRARY and PFE_LIB add the timing view.

foreach lib $::env(PFE_LIBS) {
  read_liberty $lib
}
read_db $::env(PFE_DB)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The kit has one set of extraction rules with one model and no RC corners,
# so the three corners' parasitics are the same extraction
define_process_corner -ext_model_index 0 $::env(PFE_CORNER)
extract_parasitics -ext_model_file $::env(PFE_RULES)
write_spef $::env(PFE_SPEF)

# ------------------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] ideal_reset_pins.tcl]

# A session has one corner, because with several loaded the fast view takes
# the slow corner's clock-to-output. The constraints leave out the port
# drivers, which would count into every arc.
if {[info exists ::env(PFE_LIB)]} {
  read_spef $::env(PFE_SPEF)
  read_sdc $::env(PFE_VIEW_SDC)
  set_propagated_clock [all_clocks]
  write_timing_model -library_name $::env(PFE_LIBRARY) $::env(PFE_LIB)
  set text [read_text $::env(PFE_LIB)]

  # The reset pins' checks with ideal clocks (flow/ideal_reset_pins.tcl)
  if {[info exists ::pfe_view_unlatched_ports]} {
    set text [ideal_reset_groups $text $::env(PFE_LIBRARY) $::env(PFE_LIB).ideal $::pfe_view_unlatched_ports]
  }

  set stream [open $::env(PFE_LIB) w]
  puts $stream "/* $::env(PFE_LIBRARY): written by flow/handoff_corner.tcl from the routed layout */"
  puts -nonewline $stream $text
  close $stream
}
