# ------------------------------------------------------------------------------
# pfe_top.views.sdc
# Engine constraints for its timing views
# ------------------------------------------------------------------------------

set ::pfe_mode      func
set ::pfe_no_driver 1
source [file join [file dirname [info script]] pfe_top.sdc]
