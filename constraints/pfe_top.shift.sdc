# ------------------------------------------------------------------------------
# pfe_top.shift.sdc
# Engine constraints while scan chains shift
# ------------------------------------------------------------------------------

set ::pfe_mode shift
source [file join [file dirname [info script]] pfe_top.sdc]
