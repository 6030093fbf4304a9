# ------------------------------------------------------------------------------
# def_db.tcl
# Database and DEF of a layout read from a DEF
# ------------------------------------------------------------------------------

# Run with PFE_LEFS (technology LEF first), PFE_DEF, PFE_DB and PFE_DEF_OUT.
# The DEF is written again from the database, in the order that the
# database keeps, so that it reads like every other final DEF of the flow.

foreach lef $::env(PFE_LEFS) {
  read_lef $lef
}
read_def $::env(PFE_DEF)
write_db $::env(PFE_DB)
write_def $::env(PFE_DEF_OUT)
