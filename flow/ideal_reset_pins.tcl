# ------------------------------------------------------------------------------
# ideal_reset_pins.tcl
# Reset pins' checks of a timing view taken with ideal clocks
# ------------------------------------------------------------------------------

# Sourced by flow/handoff_corner.tcl and flow/views.tcl after the constraints
# and parasitics are read with propagated clocks. The reset pins are bounded
# by a maximum delay that leaves out clock latency, but write_timing_model
# takes the insertion delay off every check at the clock pin, which made
# their recovery checks up to 254 ps optimistic. Their groups are taken from
# a second model with ideal clocks instead.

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

# The view's text with the groups of the given ports taken from a model with
# ideal clocks, written to scratch beside it. The clocks stay propagated.
proc ideal_reset_groups {text library scratch ports} {
  unset_propagated_clock [all_clocks]
  write_timing_model -library_name $library $scratch
  set_propagated_clock [all_clocks]
  set ideal [read_text $scratch]
  file delete $scratch
  foreach port $ports {
    lassign [group_span $ideal "    pin(\"$port\") \{"] first last
    set group [string range $ideal $first $last]

    # The second model numbers its table templates apart, so the ones that
    # the group uses come along under names of their own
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
  return $text
}
