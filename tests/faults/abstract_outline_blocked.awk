# ------------------------------------------------------------------------------
# abstract_outline_blocked.awk
# Engine abstract with M7 blocked over the outline
# ------------------------------------------------------------------------------

/^  SIZE / {
  width  = $2
  height = $4
}

/^    LAYER / {
  open_m7 = ($2 == "M7")
  if (open_m7) {
    print "    LAYER M7 ;"
    print "     RECT  0 0 " width " " height " ;"
    next
  }
}

open_m7 && /^ *RECT / {
  next
}

{
  print
}
