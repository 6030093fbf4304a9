# ------------------------------------------------------------------------------
# pfe_slice.flow.sdc
# Slice constraints for layout, test controls left free
# ------------------------------------------------------------------------------

set ::pfe_mode flow
source [file join [file dirname [info script]] pfe_slice.sdc]
