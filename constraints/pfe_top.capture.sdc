# ------------------------------------------------------------------------------
# pfe_top.capture.sdc
# Engine constraints for scan capture at speed
# ------------------------------------------------------------------------------

set ::pfe_mode capture
source [file join [file dirname [info script]] pfe_top.sdc]
