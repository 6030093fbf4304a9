# ------------------------------------------------------------------------------
# pfe_top.flow.sdc
# Engine constraints for layout, test controls left free
# ------------------------------------------------------------------------------

set ::pfe_mode flow
source [file join [file dirname [info script]] pfe_top.sdc]
