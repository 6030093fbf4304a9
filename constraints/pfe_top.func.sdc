# ------------------------------------------------------------------------------
# pfe_top.func.sdc
# Engine constraints in the functional mode
# ------------------------------------------------------------------------------

set ::pfe_mode func
source [file join [file dirname [info script]] pfe_top.sdc]
