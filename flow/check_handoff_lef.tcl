# ------------------------------------------------------------------------------
# check_handoff_lef.tcl
# Hand-off abstracts and supply netlist of one level
# ------------------------------------------------------------------------------

# Run in openroad, one session per level, with the LEF_* variables that the
# Makefile sets. Every routing layer up to the highest pin layer must be
# blocked whole. With LEF_BANDS set, the highest one must keep free bands
# for the top's wires instead. With LEF_TOP_DEF set, the open layers of the
# engine must follow its drawn shapes (abstract_shapes.tcl), and its supply
# pins must be its straps.

set level   $::env(LEF_LEVEL)
set label   $::env(LEF_LABEL)
set failed  0

proc result {name passed figure} {
  global failed
  if {!$passed} {
    incr failed
  }
  puts [format "%s: %s %s" $name [expr {$passed ? "PASS" : "FAIL"}] $figure]
}

# Warnings and errors that a command prints
proc quietly {command} {
  utl::redirectStringBegin
  set status [catch {uplevel 1 $command} message]
  set text [utl::redirectStringEnd]
  if {$status} {
    append text "\n\[ERROR\] $message"
  }
  return [lsearch -all -inline -regexp [split $text \n] {(WARNING|ERROR)}]
}

# Area of the union of rectangles {x0 y0 x1 y1}, slab by slab along x
proc covered {boxes} {
  set edges {}
  foreach box $boxes {
    lappend edges [lindex $box 0] [lindex $box 2]
  }
  set edges [lsort -integer -unique $edges]
  set area 0
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend spans [list $y0 $y1]
      }
    }
    set top ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$top eq "" || $low > $top} {
        set area [expr {$area + ($high - $low) * ($right - $left)}]
        set top $high
      } elseif {$high > $top} {
        set area [expr {$area + ($high - $top) * ($right - $left)}]
        set top $high
      }
    }
  }
  return $area
}

if {[catch {

  # ----------------------------------------------------------------------------
  # Abstracts
  # ----------------------------------------------------------------------------

  foreach lef $::env(LEF_KIT_LEFS) {
    read_lef $lef
  }
  foreach lef $::env(LEF_HANDOFF_LEFS) {
    if {![file readable $lef]} {
      error "no LEF file $lef"
    }
    set messages [quietly [list read_lef $lef]]
    result ${label}_[file rootname [file tail $lef]] [expr {![llength $messages]}] "[llength $messages] warnings"
    foreach message [lrange $messages 0 4] {
      puts "  $message"
    }
  }

  # ----------------------------------------------------------------------------
  # Netlist with supplies
  # ----------------------------------------------------------------------------

  # The netlist is linked against the LEF alone, because the kit's memory
  # timing views have no supply pins. Every master then reports that it has
  # no timing view (ORD-2011), and sta checks the timing views.
  if {![file readable $::env(LEF_NETLIST)]} {
    error "no netlist $::env(LEF_NETLIST)"
  }
  set messages [quietly [list read_verilog $::env(LEF_NETLIST)]]
  lappend messages {*}[quietly [list link_design $level]]
  set faults [lsearch -all -inline -not -regexp $messages {ORD-2011\]}]

  set block [ord::get_db_block]
  set floating 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr floating
      }
    }
  }
  result ${label}_pg_netlist [expr {![llength $faults] && !$floating && [llength [$block getInsts]]}] \
    "[llength [$block getInsts]] instances, $floating supply pins open, [llength $faults] warnings"
  foreach message [lrange $faults 0 4] {
    puts "  $message"
  }

  # ----------------------------------------------------------------------------
  # The level's abstract
  # ----------------------------------------------------------------------------

  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    error "no LEF macro $level"
  }
  set abstract {}
  foreach mterm [$master getMTerms] {
    lappend abstract "[$mterm getName] [$mterm getIoType]"
  }
  set netlist {}
  foreach bterm [$block getBTerms] {
    lappend netlist "[$bterm getName] [$bterm getIoType]"
  }
  set only_abstract {}
  foreach entry $abstract {
    if {$entry ni $netlist} {
      lappend only_abstract $entry
    }
  }
  set only_netlist {}
  foreach entry $netlist {
    if {$entry ni $abstract} {
      lappend only_netlist $entry
    }
  }
  set differ [expr {[llength $only_abstract] + [llength $only_netlist]}]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width  [$master getWidth]
  set height [$master getHeight]
  result ${label}_pins [expr {!$differ && [llength $abstract]}] \
    [format "%d pins on a %.3f x %.3f um macro, %d ports in the netlist, %d differ" \
      [llength $abstract] [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] [llength $netlist] $differ]
  foreach entry [lrange $only_abstract 0 4] {
    puts "  only in the abstract: $entry"
  }
  foreach entry [lrange $only_netlist 0 4] {
    puts "  only in the netlist: $entry"
  }

  # Highest routing layer with a pin shape, and obstructions by layer
  set pin_level 0
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $pin_level} {
          set pin_level [$layer getRoutingLevel]
          set pin_layer [$layer getName]
        }
      }
    }
  }
  if {!$pin_level} {
    error "$level has no pin shape on a routing layer"
  }
  # Drawn shapes of the routed engine on its open layers
  set open_layers {}
  if {[info exists ::env(LEF_TOP_DEF)] && $::env(LEF_TOP_DEF) ne ""} {
    source [file join [file dirname [info script]] abstract_shapes.tcl]
    set top    [layout_block $::env(LEF_TOP_LEFS) $::env(LEF_TOP_DEF)]
    set slice  [layout_block $::env(LEF_SLICE_LEFS) $::env(LEF_SLICE_DEF)]
    set open_layers [open_layers $slice]
    set engine [engine_shapes $top $slice $open_layers]
  }

  set blocked [dict create]
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > 0} {
      dict lappend blocked [$layer getRoutingLevel] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set area [expr {double($width) * $height}]
  set short {}
  set shares {}
  foreach layer [[ord::get_db_tech] getLayers] {
    set routing [$layer getRoutingLevel]
    if {$routing < 1 || $routing > $pin_level || [$layer getName] in $open_layers} {
      continue
    }
    set boxes {}
    if {![dict exists $blocked $routing]} {
      dict set blocked $routing {}
    }
    foreach box [dict get $blocked $routing] {
      lassign $box x0 y0 x1 y1
      lappend boxes [list [expr {max($x0, 0)}] [expr {max($y0, 0)}] [expr {min($x1, $width)}] [expr {min($y1, $height)}]]
    }
    set free [expr {100.0 * (1.0 - [covered $boxes] / $area)}]
    dict set shares [$layer getName] $free
    set bands [expr {[info exists ::env(LEF_BANDS)] && $::env(LEF_BANDS) && $routing == $pin_level}]
    if {$bands ? ($free <= 0.0 || $free >= 100.0) : $free > 0.0} {
      lappend short [format "%s %.1f%% free" [$layer getName] $free]
    }
  }
  set figure [join [lmap {name free} $shares {format "%s %.0f%%" $name $free}] ", "]
  result ${label}_obstructions [expr {![llength $short]}] "free share up to $pin_layer: $figure"
  foreach entry $short {
    puts "  not as required: $entry"
  }

  if {[llength $open_layers]} {

    # --------------------------------------------------------------------------
    # Open layers of the engine
    # --------------------------------------------------------------------------

    set tech [ord::get_db_tech]
    set abstract_obstructions [dict create]
    set abstract_pins [dict create]
    set pin_shapes [dict create]
    set rule_widths 0
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      dict lappend abstract_obstructions [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$layer getType] eq "ROUTING" && [$layer getName] in $open_layers
          && [$box getDesignRuleWidth] != [$layer getWidth]} {
        incr rule_widths
      }
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set name [[$box getTechLayer] getName]
          set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          dict lappend pin_shapes $name $rect
          if {[$mterm getSigType] in {POWER GROUND}} {
            dict lappend abstract_pins [$mterm getName] [list $name {*}$rect]
          }
        }
      }
    }

    # Supply pins: the straps above the highest signal layer, and no more
    set strap_count 0
    set differ {}
    dict for {net by_layer} [dict get $engine straps] {
      set expected {}
      dict for {name boxes} $by_layer {
        if {[[$tech findLayer $name] getRoutingLevel] > [dict get $engine signal_level]} {
          foreach box $boxes {
            lappend expected [list $name {*}$box]
          }
        }
      }
      set written [expr {[dict exists $abstract_pins $net] ? [dict get $abstract_pins $net] : {}}]
      set expected [lsort -unique $expected]
      set written  [lsort -unique $written]
      incr strap_count [llength $expected]
      foreach shape $expected {
        if {$shape ni $written} {
          lappend differ "$net strap not a pin shape: $shape"
        }
      }
      foreach shape $written {
        if {$shape ni $expected} {
          lappend differ "$net pin shape not a strap: $shape"
        }
      }
    }
    result ${label}_supply_pins [expr {$strap_count && ![llength $differ]}] \
      "$strap_count straps above the signal layers, [llength $differ] differ from the supply pins"
    foreach entry [lrange $differ 0 4] {
      puts "  $entry"
    }

    # Every drawn shape, grown by its spacing, under an obstruction or a pin
    set shape_count 0
    set drawn_layers {}
    set missing {}
    foreach name $open_layers {
      if {![dict exists $engine shapes $name]} {
        continue
      }
      lappend drawn_layers $name
      set layer [$tech findLayer $name]
      set pins_here [expr {[dict exists $pin_shapes $name] ? [dict get $pin_shapes $name] : {}}]
      set required {}
      foreach box [dict get $engine shapes $name] {
        incr shape_count
        if {![within $box $pins_here]} {
          lappend required [grown $layer $box]
        }
      }
      set cover [concat $pins_here [expr {[dict exists $abstract_obstructions $name] ? [dict get $abstract_obstructions $name] : {}}]]
      foreach box [set_boxes [odb::subtractSet [box_set $required] [box_set $cover]]] {
        lappend missing [list $name {*}[lmap value $box {expr {$value / double($dbu)}}]]
      }
    }
    result ${label}_coverage [expr {$shape_count && ![llength $missing]}] \
      "$shape_count drawn shapes on [join $drawn_layers { }], [llength $missing] pieces uncovered"
    foreach entry [lrange $missing 0 4] {
      puts "  uncovered: $entry"
    }

    # Open layers keep free room, and carry the minimum design-rule width
    set whole {}
    set figures {}
    foreach name $open_layers {
      set layer [$tech findLayer $name]
      if {[$layer getType] ne "ROUTING" || ![dict exists $engine shapes $name]} {
        continue
      }
      set boxes {}
      foreach box [concat [expr {[dict exists $pin_shapes $name] ? [dict get $pin_shapes $name] : {}}] \
                          [expr {[dict exists $abstract_obstructions $name] ? [dict get $abstract_obstructions $name] : {}}]] {
        lassign $box x0 y0 x1 y1
        lappend boxes [list [expr {max($x0, 0)}] [expr {max($y0, 0)}] [expr {min($x1, $width)}] [expr {min($y1, $height)}]]
      }
      set taken 0.0
      foreach box [set_boxes [box_set $boxes]] {
        lassign $box x0 y0 x1 y1
        set taken [expr {$taken + double($x1 - $x0) * ($y1 - $y0)}]
      }
      set free [expr {100.0 * (1.0 - $taken / $area)}]
      lappend figures [format "%s %.0f%%" $name $free]
      if {$free <= 0.0} {
        lappend whole $name
      }
    }
    result ${label}_open_layers [expr {[llength $figures] && ![llength $whole] && !$rule_widths}] \
      "free share [join $figures {, }], $rule_widths obstructions without the minimum design-rule width"
    foreach name $whole {
      puts "  blocked whole: $name"
    }
  }

} message]} {
  puts "${label}: FAIL cannot run: $message"
  exit 1
}

exit [expr {$failed ? 1 : 0}]
