# ------------------------------------------------------------------------------
# pfe_slice.capture.sdc
# Slice constraints for scan capture at speed
# ------------------------------------------------------------------------------

set ::pfe_mode capture
source [file join [file dirname [info script]] pfe_slice.sdc]
