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

# First and last index of the group whose header line starts with head
proc group_span {text head} {
  set first [string first $head $text]
  if {$first < 0} {
    error "no group [string trim $head] in the timing view"
  }
  set depth 0
  for {set index [string first "\{" $text $first]} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return [list $first $index]
        }
      }
    }
  }
  error "group [string trim $head] is not closed"
}

proc read_text {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

# A session has one corner, because with several loaded the fast view takes
# the slow corner's clock-to-output. The constraints leave out the port
# drivers, which would count into every arc.
if {[info exists ::env(PFE_LIB)]} {
  read_spef $::env(PFE_SPEF)
  read_sdc $::env(PFE_VIEW_SDC)
  set_propagated_clock [all_clocks]
  write_timing_model -library_name $::env(PFE_LIBRARY) $::env(PFE_LIB)
  set text [read_text $::env(PFE_LIB)]

  # The reset pins are bounded by a maximum delay that leaves out clock
  # latency, but the model takes the insertion delay off every check at the
  # clock pin, which made their recovery checks up to 254 ps optimistic.
  # Their groups are taken from a second model with ideal clocks instead.
  if {[info exists ::pfe_view_unlatched_ports]} {
    unset_propagated_clock [all_clocks]
    write_timing_model -library_name $::env(PFE_LIBRARY) $::env(PFE_LIB).ideal
    set ideal [read_text $::env(PFE_LIB).ideal]
    file delete $::env(PFE_LIB).ideal
    foreach port $::pfe_view_unlatched_ports {
      lassign [group_span $ideal "    pin(\"$port\") \{"] first last
      set group [string range $ideal $first $last]

      # The second model numbers its table templates apart, so the ones
      # that the group uses come along under names of their own
      foreach template [lsort -unique [regexp -all -inline {template_\d+} $group]] {
        lassign [group_span $ideal "  lu_table_template($template) \{"] begin end
        set definition [string map [list "($template)" "(ideal_$template)"] [string range $ideal $begin $end]]
        if {[string first "(ideal_$template)" $text] < 0} {
          set cell [string first "  cell (" $text]
          set text "[string range $text 0 [expr {$cell - 1}]]$definition\n[string range $text $cell end]"
        }
      }
      regsub -all {\((template_\d+)\)} $group {(ideal_\1)} group

      lassign [group_span $text "    pin(\"$port\") \{"] first last
      set text [string replace $text $first $last $group]
      puts "timing view: checks of $port taken with ideal clocks"
    }
  }

  set stream [open $::env(PFE_LIB) w]
  puts $stream "/* $::env(PFE_LIBRARY): written by flow/handoff_corner.tcl from the routed layout */"
  puts -nonewline $stream $text
  close $stream
}
