# ------------------------------------------------------------------------------
# abstract_shapes.tcl
# Drawn shapes of the engine on its open layers
# ------------------------------------------------------------------------------

# Sourced in openroad by handoff_abstract.tcl, check_handoff_lef.tcl and
# abstract_tracks.tcl. A shape is a list {x0 y0 x1 y1} in database units.

# Routed layout of one level, in a database of its own
proc layout_block {lefs def} {
  set db [odb::dbDatabase_create]
  foreach lef $lefs {
    odb::read_lef $db $lef
  }
  set chip [odb::read_def [$db getTech] $def]
  if {$chip eq "NULL"} {
    error "cannot read $def"
  }
  return [$chip getBlock]
}

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

# The open layers run from the slice's band layer, which holds its routing
# obstructions, up to the highest routing layer, with the cut layers between
# them. Layers below stay blocked.
proc open_layers {slice} {
  set tech  [[$slice getDb] getTech]
  set lowest 0
  foreach obstruction [$slice getObstructions] {
    set layer [[$obstruction getBBox] getTechLayer]
    set lowest [expr {max($lowest, [$layer getRoutingLevel])}]
  }
  if {!$lowest} {
    error "the slice layout has no routing obstructions"
  }
  set layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] >= $lowest} {
      lappend layers [$layer getName]
    } elseif {[$layer getType] eq "CUT" && [$layer getLowerLayer] ne "NULL"
              && [[$layer getLowerLayer] getRoutingLevel] >= $lowest} {
      lappend layers [$layer getName]
    }
  }
  return $layers
}

# ------------------------------------------------------------------------------
# Shapes
# ------------------------------------------------------------------------------

# Metal of a via placed at x y, and the box around its cuts. A router keeps
# the cut spacing from that box, which is no less than from each cut. Each
# via's boxes on the layers are found once.
proc via_shapes {shapes_name via x y layers} {
  upvar 1 $shapes_name shapes
  if {![info exists ::via_boxes($via)]} {
    set boxes {}
    set cuts  {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      set name  [$layer getName]
      if {$name ni $layers} {
        continue
      }
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$layer getType] ne "CUT"} {
        lappend boxes $name $rect
      } elseif {![dict exists $cuts $name]} {
        dict set cuts $name $rect
      } else {
        lassign [dict get $cuts $name] x0 y0 x1 y1
        lassign $rect a0 b0 a1 b1
        dict set cuts $name [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
      }
    }
    set ::via_boxes($via) [concat $boxes $cuts]
  }
  foreach {name rect} $::via_boxes($via) {
    lassign $rect x0 y0 x1 y1
    dict lappend shapes $name [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
  }
}

# Shapes of one level on the given layers: signal wires, special wires, pins
# and the geometry of placed masters. Instances of a master named in
# replaced take the given shapes instead of their abstract. Returns a dict
# with shapes (by layer), signal (the signal wires' part of them), straps
# (supply wires outside vias, by net and layer) and signal_level (the
# highest routing level of a signal wire).
proc layout_shapes {block layers {replaced {}}} {
  set shapes [dict create]
  set straps [dict create]
  set signal_level 0

  # Signal wires
  set paths [odb::new_dbWirePathItr]
  set path  [odb::new_dbWirePath]
  set piece [odb::new_dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [odb::dbWirePathShape_shape_get $piece]
        if {![$shape isVia]} {
          set layer [$shape getTechLayer]
          set signal_level [expr {max($signal_level, [$layer getRoutingLevel])}]
          if {[$layer getName] in $layers} {
            dict lappend shapes [$layer getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
          continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [odb::dbWirePathShape_point_get $piece]
        via_shapes shapes $via [$point getX] [$point getY] $layers
      }
    }
  }

  set signal $shapes

  # Special wires
  foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          if {![info exists ::via_boxes($via)] || [llength $::via_boxes($via)]} {
            set x [expr {[$box xMin] - [[$via getBBox] xMin]}]
            set y [expr {[$box yMin] - [[$via getBBox] yMin]}]
            via_shapes shapes $via $x $y $layers
          }
          continue
        }
        set name [[$box getTechLayer] getName]
        if {$name ni $layers} {
          continue
        }
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$supply} {
          dict update straps [$net getName] net_straps {
            dict lappend net_straps $name $rect
          }
        } else {
          dict lappend shapes $name $rect
        }
      }
    }
  }

  # Pins of the level
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set name [[$box getTechLayer] getName]
        if {$name in $layers} {
          dict lappend shapes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  # Placed masters, each master's geometry taken once
  set geometry [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {![dict exists $geometry $name]} {
      if {[dict exists $replaced $name]} {
        dict set geometry $name [dict get $replaced $name]
      } else {
        set boxes {}
        foreach box [$master getObstructions] {
          lappend boxes $box
        }
        foreach mterm [$master getMTerms] {
          foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
          }
        }
        set own {}
        foreach box $boxes {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getName] in $layers} {
            lappend own [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
        dict set geometry $name $own
      }
    }
    set own [dict get $geometry $name]
    if {![llength $own]} {
      continue
    }
    set orient [$inst getOrient]
    lassign [$inst getOrigin] x y
    foreach {layer box} $own {
      dict lappend shapes $layer [placed $orient $x $y $box]
    }
  }

  return [dict create shapes $shapes signal $signal straps $straps signal_level $signal_level]
}

# A master's box placed at an instance's origin and orientation
proc placed {orient x y box} {
  lassign $box x0 y0 x1 y1
  switch $orient {
    R0     {set corners [list $x0 $y0 $x1 $y1]}
    MX     {set corners [list $x0 [expr {-$y0}] $x1 [expr {-$y1}]]}
    MY     {set corners [list [expr {-$x0}] $y0 [expr {-$x1}] $y1]}
    R180   {set corners [list [expr {-$x0}] [expr {-$y0}] [expr {-$x1}] [expr {-$y1}]]}
    R90    {set corners [list [expr {-$y0}] $x0 [expr {-$y1}] $x1]}
    R270   {set corners [list $y0 [expr {-$x0}] $y1 [expr {-$x1}]]}
    MXR90  {set corners [list $y0 $x0 $y1 $x1]}
    MYR90  {set corners [list [expr {-$y0}] [expr {-$x0}] [expr {-$y1}] [expr {-$x1}]]}
    default {error "unknown orientation $orient"}
  }
  lassign $corners ax ay bx by
  return [list [expr {$x + min($ax, $bx)}] [expr {$y + min($ay, $by)}] \
               [expr {$x + max($ax, $bx)}] [expr {$y + max($ay, $by)}]]
}

# Shapes of the routed engine: the top's own, and in each slice instance the
# slice layout's own shapes in place of its abstract. A slice's supply straps
# are shapes of the engine like any other.
proc engine_shapes {top slice layers} {
  set inside [layout_shapes $slice $layers]
  set own {}
  dict for {layer boxes} [dict get $inside shapes] {
    foreach box $boxes {
      lappend own $layer $box
    }
  }
  dict for {net by_layer} [dict get $inside straps] {
    dict for {layer boxes} $by_layer {
      foreach box $boxes {
        lappend own $layer $box
      }
    }
  }
  return [layout_shapes $top $layers [dict create [$slice getName] $own]]
}

# ------------------------------------------------------------------------------
# Spacing
# ------------------------------------------------------------------------------

# A router keeps a layer's minimum spacing from an obstruction, which the
# abstract writes with the layer's minimum width as its design-rule width.
# A wide or long shape needs more, from the layer's spacing table at its own
# width and length, and merged obstructions no longer show that width. Each
# shape is therefore grown by the table's spacing less the minimum spacing
# before the shapes are merged. Cut layers have one spacing for every cut,
# so their shapes are not grown.
proc grown {layer box} {
  lassign $box x0 y0 x1 y1
  if {[$layer getType] ne "ROUTING" || ![$layer hasV55SpacingRules]} {
    return $box
  }
  set width  [expr {min($x1 - $x0, $y1 - $y0)}]
  set length [expr {max($x1 - $x0, $y1 - $y0)}]
  set margin [expr {max(0, [$layer findV55Spacing $width $length] - [$layer getSpacing])}]
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# Whether a box lies inside one of the boxes
proc within {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$x0 >= $a0 && $y0 >= $b0 && $x1 <= $a1 && $y1 <= $b1} {
      return 1
    }
  }
  return 0
}

# Union of boxes as a polygon set
proc box_set {boxes} {
  set sets {}
  foreach box $boxes {
    lappend sets [odb::newSetFromRect {*}$box]
  }
  return [odb::orSets $sets]
}

# Rectangles of a polygon set as boxes
proc set_boxes {set} {
  set boxes {}
  foreach rect [odb::getRectangles $set] {
    lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  return $boxes
}
