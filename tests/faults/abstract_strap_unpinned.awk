# ------------------------------------------------------------------------------
# abstract_strap_unpinned.awk
# Engine abstract with one M9 strap left out of VSS
# ------------------------------------------------------------------------------

/^  PIN / {
  in_vss = ($2 == "VSS")
}

/^      LAYER / {
  on_m9 = ($2 == "M9")
}

in_vss && on_m9 && /^ *RECT / && !dropped {
  dropped = 1
  next
}

{
  print
}
