# ------------------------------------------------------------------------------
# spare_flop_unlisted.awk
# Slice netlist without one spare flop of group g03
# ------------------------------------------------------------------------------

BEGIN { cell = "spare_g03_flop_2" }

$2 == cell && $3 ~ /^\(/ { dropping = 1 }

dropping { if ($0 ~ /\);$/) dropping = 0; next }

{ print }
