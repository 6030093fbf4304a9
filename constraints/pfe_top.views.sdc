# ------------------------------------------------------------------------------
# pfe_top.views.sdc
# Engine constraints for its timing views
# ------------------------------------------------------------------------------

set ::pfe_mode      func
set ::pfe_no_driver 1
source [file join [file dirname [info script]] pfe_top.sdc]

# Reset pins whose only bound is the wire to their synchronizers, which the
# view must time without the clock tree's insertion delay
set ::pfe_view_unlatched_ports {rst_n ring_rst_n por_n}
