# ------------------------------------------------------------------------------
# cts_prepare.tcl
# Clock wire estimate and macro clock pins before the tree
# ------------------------------------------------------------------------------

# The tree's trunks run on M5, far lower in resistance than the kit's mean
# clock wire
set_wire_rc -clock -layer M5

# The tree builder gives memories a tree of their own, which clocks them well
# before the registers that they talk to. The clock pins of the masters in
# PFE_CTS_DETACH leave the tree here and are hung on the register tree once
# it is built (post_cts.tcl). Hardened blocks stay on the tree, which
# balances them by the max clock tree path of the views that the flow reads.
set ::pfe_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $::env(PFE_CTS_DETACH)} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::pfe_macro_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 991 "cts_prepare: [llength $::pfe_macro_clocks] macro clock pins taken off the clock net"
