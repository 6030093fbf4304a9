# ------------------------------------------------------------------------------
# pfe_top.views.sdc
# Engine constraints for its timing views
# ------------------------------------------------------------------------------

# The hand-off writes a view of every mode, which PFE_VIEW_MODE names
set ::pfe_mode      [expr {[info exists ::env(PFE_VIEW_MODE)] ? $::env(PFE_VIEW_MODE) : "func"}]
set ::pfe_no_driver 1
if {$::pfe_mode ni {func shift capture bist}} {
  error "pfe_top.views.sdc: no view of mode $::pfe_mode"
}
source [file join [file dirname [info script]] pfe_top.sdc]

# In func and bist the reset pins' only bound is the wire to their
# synchronizers, which the view must time without the clock tree's insertion
# delay. Shift times each pin as an input of the clock that it resets, so
# its checks keep the delay, and capture holds the pins high.
if {$::pfe_mode in {func bist}} {
  set ::pfe_view_unlatched_ports {rst_n ring_rst_n por_n}
}
