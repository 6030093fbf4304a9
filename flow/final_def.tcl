# ------------------------------------------------------------------------------
# final_def.tcl
# Routed layout as DEF for sign-off
# ------------------------------------------------------------------------------

# Run with PFE_DB and PFE_DEF set. The database keeps the level's routing
# obstructions (the slice's M6 bands), which the flow's own final DEF drops.
read_db $::env(PFE_DB)
write_def $::env(PFE_DEF)
