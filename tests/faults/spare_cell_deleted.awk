# ------------------------------------------------------------------------------
# spare_cell_deleted.awk
# Slice DEF without one spare flop of group g03
# ------------------------------------------------------------------------------

BEGIN { cell = "spare_g03_flop_2" }

$1 == "COMPONENTS" { $2 = $2 - 1; print "COMPONENTS " $2 " ;"; next }

$1 == "-" && $2 == cell { next }

{ gsub("\\( " cell " [A-Z]+ \\) ?", ""); print }
