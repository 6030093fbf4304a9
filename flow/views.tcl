# ------------------------------------------------------------------------------
# views.tcl
# Slice timing view of one corner
# ------------------------------------------------------------------------------

# Run from the slice's build folder, one session per corner, with PFE_CORNER,
# PFE_DB, PFE_PROJECT, PFE_KIT and PFE_LIBS (that corner's libraries) set.
# With several corners loaded the fast view would take the slow
# clock-to-output, so each corner has a session of its own. The constraints
# leave out the drivers, which would count into every arc. PFE_VIEWS names
# another folder than views/ for the written view.

set corner $::env(PFE_CORNER)
set views  [expr {[info exists ::env(PFE_VIEWS)] ? $::env(PFE_VIEWS) : "views"}]
file mkdir $views

foreach lib $::env(PFE_LIBS) {
  read_liberty $lib
}
read_db $::env(PFE_DB)
read_sdc $::env(PFE_PROJECT)/constraints/pfe_slice.views.sdc
source $::env(PFE_KIT)/setRC.tcl

# A routed slice has its parasitics; a placed one is estimated
if {[info exists ::env(PFE_SPEF)]} {
  read_spef $::env(PFE_SPEF)
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name pfe_slice_$corner $views/pfe_slice_$corner.lib

# A grade's views and the top sign-off's views take the reset pin's checks
# with ideal clocks, as the hand-off views do (flow/ideal_reset_pins.tcl).
# The views that the released tops were laid out with keep the model's own.
if {[info exists ::env(PFE_VIEW_IDEAL_RESET)] && [info exists ::pfe_view_unlatched_ports]} {
  source [file join [file dirname [info script]] ideal_reset_pins.tcl]
  set view $views/pfe_slice_$corner.lib
  set text [ideal_reset_groups [read_text $view] pfe_slice_$corner $view.ideal $::pfe_view_unlatched_ports]
  set stream [open $view w]
  puts -nonewline $stream $text
  close $stream
}
