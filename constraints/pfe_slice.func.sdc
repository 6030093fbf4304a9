# ------------------------------------------------------------------------------
# pfe_slice.func.sdc
# Slice constraints in the functional mode
# ------------------------------------------------------------------------------

set ::pfe_mode func
source [file join [file dirname [info script]] pfe_slice.sdc]
