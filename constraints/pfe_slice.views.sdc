# ------------------------------------------------------------------------------
# pfe_slice.views.sdc
# Slice constraints for its timing views
# ------------------------------------------------------------------------------

set ::pfe_mode      func
set ::pfe_no_driver 1
source [file join [file dirname [info script]] pfe_slice.sdc]

# The reset pin's only bound is the wire to its synchronizer, which the view
# must time without the clock tree's insertion delay
set ::pfe_view_unlatched_ports {rst_n}
