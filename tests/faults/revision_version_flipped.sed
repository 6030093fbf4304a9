# ------------------------------------------------------------------------------
# revision_version_flipped.sed
# IDCODE version bit 2 tie turned from low to high
# ------------------------------------------------------------------------------

# The tie of IDCODE bit 30 becomes a TIEHI driving the same net, as a metal
# change to a spare tie would make it. Synthesis writes the pin on the line
# after the instance, the layout's netlist on the same line.
/TIELOx1_ASAP7_75t_[A-Z]* *\\u_tap\.u_revision\.g_bit\[2\]\.g_tie\.u_tie /{
  s/TIELOx1_/TIEHIx1_/
  /\.L *(/!N
  s/\.L *(/.H(/
}
