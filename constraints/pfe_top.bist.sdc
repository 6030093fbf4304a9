# ------------------------------------------------------------------------------
# pfe_top.bist.sdc
# Engine constraints while memory BIST runs
# ------------------------------------------------------------------------------

set ::pfe_mode bist
source [file join [file dirname [info script]] pfe_top.sdc]
