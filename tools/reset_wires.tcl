# ------------------------------------------------------------------------------
# reset_wires.tcl
# Reset gating nets of the top kept on M6 and M7
# ------------------------------------------------------------------------------

# laypnr hook before global routing of the top (PRE_GLOBAL_ROUTE_TCL). The
# slices gate wb_valid with their asynchronously asserted reset, so rst_n
# runs from the west edge through each slice to the south edge within the
# 1111 ps bound less the 610 ps output budget. The repeater nets of that path
# are held to the two top signal layers, whose resistance is the lowest.

set block [ord::get_db_block]

# Nets from a net through buffers and inverters
proc reset_repeater_nets {net} {
  set found {}
  set open [list $net]
  while {[llength $open]} {
    set open [lassign $open net]
    if {$net eq "NULL" || $net in $found} {
      continue
    }
    lappend found $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && ![string match INV* $master]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend open [$output getNet]
        }
      }
    }
  }
  return $found
}

set nets [reset_repeater_nets [[$block findBTerm rst_n] getNet]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pfe_slice"} {
    continue
  }
  lappend nets {*}[reset_repeater_nets [[$inst findITerm wb_valid] getNet]]
}

set names {}
foreach net $nets {
  lappend names [$net getName]
}
set_net_routing -layers M6-M7 [get_nets $names]
utl::info FLW 961 "reset_wires: [llength $names] nets of rst_n and the slices' wb_valid held to M6 and M7"
