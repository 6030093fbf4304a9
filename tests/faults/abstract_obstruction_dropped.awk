# ------------------------------------------------------------------------------
# abstract_obstruction_dropped.awk
# Engine abstract without its first M7 obstruction
# ------------------------------------------------------------------------------

/^    LAYER / {
  open_m7 = ($2 == "M7")
}

open_m7 && /^ *RECT / && !dropped {
  dropped = 1
  next
}

{
  print
}
