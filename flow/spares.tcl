# ------------------------------------------------------------------------------
# spares.tcl
# Spare cell groups for metal-only fixes
# ------------------------------------------------------------------------------

# Sourced after the scan chains are stitched, so the spare flops stay off
# them. A level's script lists its groups as {name x y clock kind} in
# microns and calls spare_groups. Every spare and every tie that holds its
# inputs is dont_touch, so repair, tree building and routing keep it.

set ::spare_block [ord::get_db_block]
set ::spare_db    [ord::get_db]
set ::spare_dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Group contents
# Logic and flops are SLVT: a fix cannot change a cell's threshold later and
# may land on a path of the 1.0 GHz grade. The kit has no 2:1 mux cell
# outside the barred half-drive ones, so AO22x1 with a group inverter on the
# select stands in for it.
set ::spare_kinds [dict create \
  full {
    INVx2_ASAP7_75t_SL       inv     2
    BUFx2_ASAP7_75t_SL       buf     1
    NAND2x1_ASAP7_75t_SL     nand2   2
    NOR2x1_ASAP7_75t_SL      nor2    2
    AOI21x1_ASAP7_75t_SL     aoi21   1
    OAI21x1_ASAP7_75t_SL     oai21   1
    AOI22x1_ASAP7_75t_SL     aoi22   1
    OAI22x1_ASAP7_75t_SL     oai22   1
    AO22x1_ASAP7_75t_SL      mux     1
    SDFHx1_ASAP7_75t_SL      flop    2
    DFFASRHQNx1_ASAP7_75t_SL flop_sr 1
    TIEHIx1_ASAP7_75t_L      tiehi   1
    TIELOx1_ASAP7_75t_L      tielo   1
  } \
  ring {
    SDFHx1_ASAP7_75t_SL      flop    2
    DFFASRHQNx1_ASAP7_75t_SL flop_sr 1
  } \
  tap {
    DFFASRHQNx1_ASAP7_75t_SL flop_sr 2
    DFFHQNx1_ASAP7_75t_SL    flop_n  1
    DFFLQNx1_ASAP7_75t_SL    flop_l  1
  }]

set ::spare_tie_low  TIELOx1_ASAP7_75t_L
set ::spare_tie_high TIEHIx1_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

proc spare_master {name} {
  set master [$::spare_db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 1001 "spares: no cell $name"
  }
  return $master
}

proc spare_net {name} {
  set net [odb::dbNet_create $::spare_block $name]
  $net setSigType SIGNAL
  return $net
}

# Row spans {yMin xMin xMax} of the core, and the macros' boxes grown by
# their halo, which no group may enter
proc spare_free_map {} {
  set rows {}
  foreach row [$::spare_block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [expr {[$box yMax] - [$box yMin]}]]
  }
  set halo [expr {int(1.5 * $::spare_dbu)}]
  set blocks {}
  foreach inst [$::spare_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocks [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  list $rows $blocks
}

proc spare_row_orient {y} {
  foreach row [$::spare_block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return [$row getOrient]
    }
  }
  return R0
}

# Whether a row holds the span from x0 to x1 at its y
proc spare_row_holds {rows y x0 x1} {
  foreach row $rows {
    lassign $row row_y row_x0 row_x1
    if {$row_y == $y && $row_x0 <= $x0 && $row_x1 >= $x1} {
      return 1
    }
  }
  return 0
}

# The nearest free place for a box of width by two rows, searched outward
# from a point in rings of one micron. Returns the box's left x, its lower
# row's y and the row height.
proc spare_find_place {map x y width} {
  lassign $map rows blocks
  set height [lindex $rows 0 3]
  set site   [[[lindex [$::spare_block getRows] 0] getSite] getWidth]
  set row_y0 [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 0}]]
  set row_x0 [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
  for {set ring 0} {$ring <= 40} {incr ring} {
    set candidates {}
    for {set i -$ring} {$i <= $ring} {incr i} {
      foreach {dx dy} [list $i -$ring $i $ring -$ring $i $ring $i] {
        lappend candidates [list $dx $dy [expr {abs($dx) + abs($dy)}]]
      }
    }
    foreach candidate [lsort -integer -index 2 [lsort -unique $candidates]] {
      lassign $candidate dx dy
      set cx [expr {$x + $dx * $::spare_dbu}]
      set cy [expr {$y + $dy * $::spare_dbu}]
      set lower [expr {$row_y0 + (($cy - $height - $row_y0) / $height) * $height}]
      set left  [expr {$row_x0 + (($cx - $width / 2 - $row_x0) / $site) * $site}]
      set right [expr {$left + $width}]
      if {![spare_row_holds $rows $lower $left $right] ||
          ![spare_row_holds $rows [expr {$lower + $height}] $left $right]} {
        continue
      }
      set clear 1
      foreach block $blocks {
        lassign $block bx0 by0 bx1 by1
        if {$left < $bx1 && $right > $bx0 && $lower < $by1 && $lower + 2 * $height > $by0} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return [list $left $lower $height]
      }
    }
  }
  utl::error FLW 1002 "spares: no free place within 40 um of ([expr {$x / $::spare_dbu}], [expr {$y / $::spare_dbu}])"
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

# Each group: the spares of its kind in two rows at the nearest free place,
# a low tie for every data, scan and logic input and a high tie for the set
# and reset pins, the flops' clock pins on the clock port's net
proc spare_groups {groups} {
  set map [spare_free_map]
  set count 0
  foreach group $groups {
    lassign $group name x_um y_um clock kind
    set cells {}
    set width 0
    foreach {master_name type number} [dict get $::spare_kinds $kind] {
      set master [spare_master $master_name]
      for {set index 1} {$index <= $number} {incr index} {
        lappend cells [list $master spare_${name}_${type}_$index]
        incr width [$master getWidth]
      }
    }
    set low_master  [spare_master $::spare_tie_low]
    set high_master [spare_master $::spare_tie_high]
    lappend cells [list $low_master spare_${name}_hold_low] [list $high_master spare_${name}_hold_high]
    incr width [expr {[$low_master getWidth] + [$high_master getWidth]}]

    set half [expr {($width + 1) / 2 + 4 * [$low_master getWidth]}]
    lassign [spare_find_place $map [expr {int($x_um * $::spare_dbu)}] [expr {int($y_um * $::spare_dbu)}] $half] \
      left lower height
    set clock_net [[$::spare_block findBTerm $clock] getNet]
    set low  [spare_net spare_${name}_low]
    set high [spare_net spare_${name}_high]

    set fill [list $left $left]
    set kept {}
    foreach cell $cells {
      lassign $cell master inst_name
      set row [expr {[lindex $fill 0] <= [lindex $fill 1] ? 0 : 1}]
      set inst [odb::dbInst_create $::spare_block $master $inst_name]
      $inst setOrient [spare_row_orient [expr {$lower + $row * $height}]]
      $inst setLocation [lindex $fill $row] [expr {$lower + $row * $height}]
      $inst setPlacementStatus PLACED
      lappend kept $inst
      lset fill $row [expr {[lindex $fill $row] + [$master getWidth]}]
      incr count

      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        set pin [$mterm getName]
        if {$pin eq "CLK"} {
          $iterm connect $clock_net
        } elseif {$pin in {SETN RESETN}} {
          $iterm connect $high
        } else {
          $iterm connect $low
        }
      }
      if {$inst_name eq "spare_${name}_hold_low"} {
        [$inst findITerm L] connect $low
      } elseif {$inst_name eq "spare_${name}_hold_high"} {
        [$inst findITerm H] connect $high
      }
    }
    foreach inst $kept {
      $inst setDoNotTouch 1
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
  }

  # The new cells' supply pins, which the flow's later stages would join
  # anyway, are joined here so that the placed database has none open
  global_connect
  utl::info FLW 1003 "spares: [llength $groups] groups, $count cells"
}

# A spare tie of the other value beside every revision tie, so that a bit
# flips by moving one M1 or M2 connection
proc spare_revision_partners {pattern} {
  set partners 0
  foreach inst [$::spare_block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match $pattern [$inst getName]] || ![string match TIE* $master_name]} {
      continue
    }
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
    if {![regexp {u_([a-z]+)\.u_revision\.g_bit\\?\[([0-9]+)\\?\]} [$inst getName] -> unit bit]} {
      utl::error FLW 1006 "spares: revision tie [$inst getName] is not named for its unit and bit"
    }
    set other [expr {[string match TIEHI* $master_name] ? $::spare_tie_low : $::spare_tie_high}]
    set partner [odb::dbInst_create $::spare_block [spare_master $other] spare_revision_${unit}_$bit]
    lassign [$inst getLocation] x y
    $partner setOrient [$inst getOrient]
    $partner setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
    $partner setPlacementStatus PLACED
    $partner setDoNotTouch 1
    incr partners
  }
  utl::info FLW 1004 "spares: $partners revision ties given a partner of the other value"
}

# Flop centroid of a clock, through scan_stitch.tcl's clock tracing
proc spare_clock_centroid {clock} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$::spare_block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match spare_* [$inst getName]]} {
      continue
    }
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [scan_clock_source $pin] ne $clock} {
      continue
    }
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 1005 "spares: no flop clocked from $clock"
  }
  list [expr {double($sum_x) / $count / $::spare_dbu}] [expr {double($sum_y) / $count / $::spare_dbu}]
}
