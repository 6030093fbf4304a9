# ------------------------------------------------------------------------------
# pfe_slice.views.sdc
# Slice constraints for its timing views
# ------------------------------------------------------------------------------

# The hand-off writes a view of every mode, which PFE_VIEW_MODE names. The
# layout's own views are functional.
set ::pfe_mode      [expr {[info exists ::env(PFE_VIEW_MODE)] ? $::env(PFE_VIEW_MODE) : "func"}]
set ::pfe_no_driver 1
if {$::pfe_mode ni {func shift capture bist}} {
  error "pfe_slice.views.sdc: no view of mode $::pfe_mode"
}
source [file join [file dirname [info script]] pfe_slice.sdc]

# Outside shift the reset pin's only bound is the wire to its synchronizer,
# and in capture to every reset pin that the bypass reaches, which the view
# must time without the clock tree's insertion delay. Shift times the pin as
# an input of clk, so its checks keep the delay as every other input's do.
if {$::pfe_mode ne "shift"} {
  set ::pfe_view_unlatched_ports {rst_n}
}
