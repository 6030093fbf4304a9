# ------------------------------------------------------------------------------
# post_cts.tcl
# Macro clocks onto the tree, port budgets, then repair
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------

# Nets of a clock branch that reach register clock pins, without entering
# clock gates, each with its driver
proc pfe_leaf_nets {net} {
  set leaves {}
  set open [list $net]
  while {[llength $open]} {
    set open [lassign $open net]
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[string match BUF* $master] || [string match INV* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend open [$output getNet]
          }
        }
      } elseif {![string match ICG* $master] && ![[$inst getMaster] isBlock]} {
        incr sinks
      }
    }
    if {$sinks && $driver ne ""} {
      lappend leaves [list $net $driver]
    }
  }
  return $leaves
}

# Each macro gets a buffer of its own, beside its clock pins, driven from the
# net that feeds the nearest leaf of its branch. The macro is then clocked
# with the registers around it, while its pins (25 fF each) stay off the
# leaves, whose slew they would push far past the limit.
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# VDD straps on M5, as centre and vertical span
set vdd_straps {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M5" && [$box getDY] > [$box getDX]} {
      lappend vdd_straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
}

set pins_of [dict create]
foreach pair $::pfe_macro_clocks {
  lassign $pair iterm name
  dict lappend pins_of [[$iterm getInst] getName] $pair
}

dict for {macro pairs} $pins_of {
  lassign [lindex $pairs 0] first name
  set box [$first getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  set best ""
  set best_distance 0
  foreach leaf [pfe_leaf_nets [$block findNet $name]] {
    lassign $leaf net driver
    set place [$driver getBBox]
    set distance [expr {abs(([$place xMin] + [$place xMax]) / 2 - $x) + abs(([$place yMin] + [$place yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 992 "post_cts: no leaf of $name for $macro"
  }

  # The new buffer stands on the pin side, under the nearest VDD strap that
  # passes beside the macro. The grid cuts the straps next to a macro, and
  # 1.5 um from its edge, 3.9 um from the nearest strap, a clock buffer
  # dropped 0.59%.
  set outline [[$first getInst] getBBox]
  set halo    [expr {int(1.0 * $dbu)}]
  set west    [expr {$x - [$outline xMin] < [$outline xMax] - $x}]
  set nearest ""
  foreach span $vdd_straps {
    lassign $span strap low high
    if {$y < $low || $y > $high} {
      continue
    }
    if {$west && $strap < [$outline xMin] - $halo && ($nearest eq "" || $strap > $nearest)} {
      set nearest $strap
    }
    if {!$west && $strap > [$outline xMax] + $halo && ($nearest eq "" || $strap < $nearest)} {
      set nearest $strap
    }
  }
  if {$nearest eq ""} {
    set nearest [expr {$west ? [$outline xMin] - 2 * $halo : [$outline xMax] + 2 * $halo}]
  }
  set x [expr {$nearest - [[$best getMaster] getWidth] / 2}]
  set buffer [odb::dbInst_create $block [$best getMaster] "clkbuf_macro_[string map {. _} $macro]"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clknet_macro_[string map {. _} $macro]"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach pair $pairs {
    [lindex $pair 0] connect $net
  }
  utl::info FLW 993 "post_cts: $macro clocked by [$buffer getName] from the input of [$best getName]"
}
global_connect

# ------------------------------------------------------------------------------
# Early clock for chain-end lockup latches
# ------------------------------------------------------------------------------

# A lockup latch at a chain's end launches on the falling edge, so its path to
# the scan_out budget has half a period. At 1.0 GHz that half period is too
# short from a leaf of the tree, so the cells that PFE_EARLY_CLOCK names are
# clocked from the input of their leaf buffer, one stage earlier.
if {[info exists ::env(PFE_EARLY_CLOCK)]} {
  foreach pattern $::env(PFE_EARLY_CLOCK) {
    set moved 0
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]]} {
        continue
      }
      set clock [$inst findITerm CLK]
      set leaf  [$clock getNet]
      set buffer ""
      foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
          set buffer [$iterm getInst]
        }
      }
      if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
        utl::error FLW 994 "post_cts: [$inst getName] is not clocked from a buffer"
      }
      $clock connect [[$buffer findITerm A] getNet]
      incr moved
      utl::info FLW 995 "post_cts: [$inst getName] clocked from the input of [$buffer getName]"
    }
    if {!$moved} {
      utl::error FLW 996 "post_cts: no cell matches $pattern"
    }
  }
}

# ------------------------------------------------------------------------------
# Repair against the built tree
# ------------------------------------------------------------------------------

# The port budgets count from the mean arrival of the tree, which exists only
# now, so the level's constraints are read again before setup and hold repair.
set ::clock_tree_built 1
read_sdc $::env(PFE_SDC_FILE)
source $::env(FLOW_DIR)/hold_cells.tcl

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
