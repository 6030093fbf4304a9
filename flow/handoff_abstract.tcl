# ------------------------------------------------------------------------------
# handoff_abstract.tcl
# Engine abstract for the chip floorplan
# ------------------------------------------------------------------------------

# Run in openroad with PFE_TOP_LEFS, PFE_TOP_DEF, PFE_SLICE_LEFS, PFE_SLICE_DEF
# and PFE_LEF set. The chip's fabric passes over the engine, so the open
# layers follow the drawn shapes of the top and of the slice layout inside
# each slice instance. Layers below them are blocked whole. The supply pins
# are the straps on the layers above every signal wire, where the chip's
# bumps land.

source [file join [file dirname [info script]] abstract_shapes.tcl]

set top   [layout_block $::env(PFE_TOP_LEFS) $::env(PFE_TOP_DEF)]
set slice [layout_block $::env(PFE_SLICE_LEFS) $::env(PFE_SLICE_DEF)]
set tech  [[$top getDb] getTech]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$top getDieArea]

set layers [open_layers $slice]
set engine [engine_shapes $top $slice $layers]
set shapes [dict get $engine shapes]
set straps [dict get $engine straps]

proc microns {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

proc rect_line {box} {
  return "        RECT  [join [lmap value $box {microns $value}] { }] ;"
}

# ------------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------------

# A strap on a layer below the highest signal wire is an obstruction like any
# other shape of that layer
set pins    [dict create]
set covered [dict create]
dict for {net by_layer} $straps {
  dict for {name boxes} $by_layer {
    if {[[$tech findLayer $name] getRoutingLevel] > [dict get $engine signal_level]} {
      dict set pins $net $name $boxes
      dict lappend covered $name {*}$boxes
    } else {
      dict lappend shapes $name {*}$boxes
    }
  }
}
# Via metal within a strap is part of that pin shape
dict for {name boxes} $covered {
  if {![dict exists $shapes $name]} {
    continue
  }
  dict set shapes $name [lmap box [dict get $shapes $name] {
    if {[within $box $boxes]} continue
    set box
  }]
}

foreach net {VDD VSS} {
  if {![dict exists $pins $net]} {
    utl::error FLW 962 "handoff_abstract: supply net $net has no straps above the signal layers"
  }
}

# ------------------------------------------------------------------------------
# Obstructions
# ------------------------------------------------------------------------------

# Layers blocked whole, with the reason:
#   implants  the cells' threshold layers under every row
#   M1, M2    the rails of every row and the cells' own shapes
#   M3        cell pins, and the densest routing of both levels
#   M4, M5    the slices' and the spine's routing, the memory grid and the
#             engine's pins
# The open layers begin with the slice's band layer.
set lowest [[$tech findLayer [lindex $layers 0]] getRoutingLevel]
set whole  {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "IMPLANT" || ([$layer getRoutingLevel] > 0 && [$layer getRoutingLevel] < $lowest)} {
    lappend whole [$layer getName]
  }
}

set obstructions [dict create]
foreach name $layers {
  if {![dict exists $shapes $name]} {
    continue
  }
  set layer [$tech findLayer $name]
  set grown_boxes [lmap box [dict get $shapes $name] {grown $layer $box}]
  set blocked [box_set $grown_boxes]
  if {[dict exists $covered $name]} {
    set blocked [odb::subtractSet $blocked [box_set [dict get $covered $name]]]
  }
  set boxes [set_boxes $blocked]
  if {[llength $boxes]} {
    dict set obstructions $name $boxes
  }
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

set out [open $::env(PFE_LEF) w]
puts $out "# pfe_top abstract, written by flow/handoff_abstract.tcl from the routed layout"
puts $out "VERSION 5.8 ;"
puts $out "BUSBITCHARS \"\[\]\" ;"
puts $out "DIVIDERCHAR \"/\" ;"
puts $out "UNITS"
puts $out "    DATABASE MICRONS $dbu ;"
puts $out "END UNITS"
puts $out ""
puts $out "MACRO [$top getName]"
puts $out "  FOREIGN [$top getName] 0 0 ;"
puts $out "  CLASS BLOCK ;"
puts $out "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"

set bterms [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$top getBTerms]]
foreach bterm $bterms {
  set name [$bterm getName]
  if {[dict exists $pins $name]} {
    continue
  }
  puts $out "  PIN $name"
  puts $out "    DIRECTION [$bterm getIoType] ;"
  puts $out "    USE SIGNAL ;"
  foreach bpin [$bterm getBPins] {
    puts $out "    PORT"
    foreach box [$bpin getBoxes] {
      puts $out "      LAYER [[$box getTechLayer] getName] ;"
      puts $out [rect_line [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
    puts $out "    END"
  }
  puts $out "  END $name"
}

dict for {net by_layer} $pins {
  puts $out "  PIN $net"
  puts $out "    DIRECTION INOUT ;"
  puts $out "    USE [expr {[[$top findNet $net] getSigType] eq "POWER" ? "POWER" : "GROUND"}] ;"
  puts $out "    PORT"
  dict for {name boxes} $by_layer {
    puts $out "      LAYER $name ;"
    foreach box [lsort -integer -index 0 [lsort -integer -index 1 $boxes]] {
      puts $out [rect_line $box]
    }
  }
  puts $out "    END"
  puts $out "  END $net"
}

# Open routing layers carry the layer's minimum width as design-rule width,
# so that the router keeps the minimum spacing from them (see grown)
puts $out "  OBS"
foreach name $whole {
  puts $out "    LAYER $name ;"
  puts $out "     RECT  0 0 [microns [$die dx]] [microns [$die dy]] ;"
}
dict for {name boxes} $obstructions {
  set layer [$tech findLayer $name]
  if {[$layer getType] eq "ROUTING"} {
    puts $out "    LAYER $name DESIGNRULEWIDTH [microns [$layer getWidth]] ;"
  } else {
    puts $out "    LAYER $name ;"
  }
  foreach box $boxes {
    puts $out "     RECT  [join [lmap value $box {microns $value}] { }] ;"
  }
}
puts $out "  END"
puts $out "END [$top getName]"
puts $out ""
puts $out "END LIBRARY"
close $out

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

foreach name $whole {
  utl::info FLW 964 [format "handoff_abstract: %-6s blocked whole" $name]
}
dict for {name boxes} $obstructions {
  utl::info FLW 964 [format "handoff_abstract: %-6s %7d shapes, %6d obstructions" \
    $name [llength [dict get $shapes $name]] [llength $boxes]]
}
dict for {net by_layer} $pins {
  dict for {name boxes} $by_layer {
    utl::info FLW 965 [format "handoff_abstract: %-6s %4d straps of %s as pin shapes" $name [llength $boxes] $net]
  }
}
