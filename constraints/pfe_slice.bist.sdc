# ------------------------------------------------------------------------------
# pfe_slice.bist.sdc
# Slice constraints while memory BIST runs
# ------------------------------------------------------------------------------

set ::pfe_mode bist
source [file join [file dirname [info script]] pfe_slice.sdc]
