# ------------------------------------------------------------------------------
# pfe_slice.shift.sdc
# Slice constraints while scan chains shift
# ------------------------------------------------------------------------------

set ::pfe_mode shift
source [file join [file dirname [info script]] pfe_slice.sdc]
