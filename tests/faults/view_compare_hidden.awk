# ------------------------------------------------------------------------------
# view_compare_hidden.awk
# Port path from a to y added to the optimistic view
# ------------------------------------------------------------------------------

# Run on view_compare_optimistic.lib. The arc takes 100 ps, so the path from
# a to y is a's worst on the view side and hides the 40 ps of optimism in
# a's setup check.

BEGIN {
  split("cell_rise rise_transition cell_fall fall_transition", tables, " ")
  split("100 20 100 20", values, " ")
}

{ print }

/^    pin\("y"\) \{$/ { in_y = 1 }

in_y && /max_capacitance/ {
  print "      timing() {"
  print "        related_pin : \"a\";"
  print "        timing_sense : positive_unate;"
  print "        timing_type : combinational;"
  for (table = 1; table <= 4; table++) {
    print "        " tables[table] "(scalar) {"
    print "          values(\"" values[table] "\");"
    print "        }"
  }
  print "      }"
  in_y = 0
  added = 1
}

END {
  if (!added) {
    print "view_compare_hidden.awk: no pin y in the view" > "/dev/stderr"
    exit 1
  }
}
