# ------------------------------------------------------------------------------
# handoff_abstract.tcl
# Engine abstract for the chip floorplan
# ------------------------------------------------------------------------------

# Run with PFE_DB and PFE_LEF set. Every layer in use is blocked over the
# whole engine. The database's supply pins are stubs at the die edge, so each
# supply pin is written as its net's straps on the highest layer that the net
# uses, where the chip's bumps land.

read_db $::env(PFE_DB)
write_abstract_lef -bloat_occupied_layers $::env(PFE_LEF).full

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Supply straps
# ------------------------------------------------------------------------------

set straps [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} || [llength [$net getBTerms]] == 0} {
    continue
  }
  set top_level 0
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        set top_level [$layer getRoutingLevel]
        set top_layer [$layer getName]
        set boxes {}
      }
      if {[$layer getRoutingLevel] == $top_level} {
        lappend boxes [format "        RECT  %.3f %.3f %.3f %.3f ;" \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  if {![llength $boxes]} {
    utl::error FLW 962 "handoff_abstract: supply net [$net getName] has no straps"
  }
  dict set straps [$net getName] [concat [list "      LAYER $top_layer ;"] $boxes]
}

# ------------------------------------------------------------------------------
# Supply pins replaced
# ------------------------------------------------------------------------------

set in  [open $::env(PFE_LEF).full]
set out [open $::env(PFE_LEF) w]
puts $out "# pfe_top abstract, written by flow/handoff_abstract.tcl from the routed layout"
set pin      ""
set section  ""
set replaced {}
while {[gets $in line] >= 0} {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name] && [dict exists $straps $name]} {
    set pin $name
  } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
    set pin ""
  } elseif {$pin ne "" && [regexp {^\s*PORT\s*$} $line]} {
    set section port
    if {$pin ni $replaced} {
      puts $out $line
      puts $out [join [dict get $straps $pin] "\n"]
      puts $out "    END"
      lappend replaced $pin
    }
    continue
  }
  if {$section eq "port"} {
    if {[regexp {^\s*END\s*$} $line]} {
      set section ""
    }
    continue
  }
  puts $out $line
}
close $in
close $out
file delete $::env(PFE_LEF).full

if {[llength $replaced] != [dict size $straps]} {
  utl::error FLW 963 "handoff_abstract: pins of [dict size $straps] supply nets expected, [llength $replaced] found"
}
