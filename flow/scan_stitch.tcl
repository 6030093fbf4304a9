# ------------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched in placement order
# ------------------------------------------------------------------------------

# Sourced after the first global placement. PFE_SCAN_CHAINS lists the chain
# numbers of the level (scan_in[N] to scan_out[N]); PFE_SCAN_END_LOCKUP = 1
# puts a lockup latch at the end of every chain. A lockup also goes wherever a
# chain passes from one clock to another. PFE_SCAN_END_CLOCK names the clock
# port whose flops begin and end every chain, the clock that times the scan
# ports. Only scan flops (SDFH) are stitched,
# so flops kept plain by the swap stay off the chains.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set chains     $::env(PFE_SCAN_CHAINS)
set end_lockup [expr {[info exists ::env(PFE_SCAN_END_LOCKUP)] && $::env(PFE_SCAN_END_LOCKUP)}]

set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

# First stages of the two-flop synchronizers, which may not end a chain
set sync_first {*_sync.stage1*}

# Width of the strips that a chain walks up and down, in microns
set strip 3.0

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

# Port that clocks a pin, through buffers, inverters and clock gates
proc scan_clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Whether a flop's output reaches, within a few gates, a flop clocked from
# another port: the source of a crossing, which must not drive scan_out
proc scan_crossing_source {inst clock} {
  set open [list [list [[$inst findITerm QN] getNet] 0]]
  while {[llength $open]} {
    set open [lassign $open item]
    lassign $item net depth
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load   [$iterm getInst]
      set master [$load getMaster]
      if {[$master isBlock]} {
        continue
      }
      set clock_pin [$load findITerm CLK]
      if {$clock_pin ne "NULL"} {
        if {[[$iterm getMTerm] getName] ne "SI" && [scan_clock_source $clock_pin] ne $clock} {
          return 1
        }
        continue
      }
      if {$depth < 3} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal]} {
            lappend open [list [$output getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
  }
  return 0
}

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 971 "scan_stitch: no port $name"
  }
  return $bterm
}

# A new cell at a point, for legalization to move to a free site
proc scan_new_cell {master name point} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  lassign $point x y
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# A point of the core 2 um inside, nearest a port
proc scan_port_point {bterm} {
  set core   [[ord::get_db_block] getCoreArea]
  set box    [$bterm getBBox]
  set margin [expr {2 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin)}]
  list $x $y
}

# Walk the flops of one group up and down strips of the given width, from
# the west end of the group if from_left, else from its east end
proc scan_walk {flops from_left strip_dbu} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set column [expr {$from_left ? $x / $strip_dbu : -($x / $strip_dbu)}]
    set upward [expr {$column % 2 == 0}]
    lappend keyed [list $column [expr {$upward ? $y : -$y}] $x $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

# ------------------------------------------------------------------------------
# Scan flops and their clocks
# ------------------------------------------------------------------------------

set flops {}
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [scan_clock_source [$inst findITerm CLK]]
  if {$clock eq ""} {
    utl::error FLW 972 "scan_stitch: no clock port found for [$inst getName]"
  }
  lassign [scan_center $inst] x y
  lappend flops [list $inst $x $y]
  dict incr domains $clock
  set clock_of([$inst getName]) $clock
}

# Clocks by their count of flops, largest first
set sizes {}
dict for {clock size} $domains {
  lappend sizes [list $clock $size]
}
set clocks {}
foreach pair [lsort -integer -decreasing -index 1 $sizes] {
  lappend clocks [lindex $pair 0]
}

set count [llength $flops]
set chain_count [llength $chains]
if {$count < $chain_count} {
  utl::error FLW 973 "scan_stitch: $count scan flops for $chain_count chains"
}

# ------------------------------------------------------------------------------
# Placement order
# ------------------------------------------------------------------------------

# The flops are cut by x into one group per chain, with counts that differ
# by one at most. Each chain runs out from its ports along the half of its
# group nearer the port edge and comes back along the other half, so both
# ends lie near the ports.

set die       [$block getDieArea]
set strip_dbu [expr {int($strip * $dbu)}]

set ports {}
foreach chain $chains {
  set in [scan_port "scan_in\[$chain\]"]
  set box [$in getBBox]
  lappend ports [list $chain [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set ports [lsort -integer -index 1 $ports]

set by_x   [lsort -integer -index 1 $flops]
set orders [dict create]
set first  0
set index  0
foreach port $ports {
  lassign $port chain port_x port_y
  set size  [expr {($count * ($index + 1)) / $chain_count - ($count * $index) / $chain_count}]
  set group [lrange $by_x $first [expr {$first + $size - 1}]]
  incr first $size
  incr index

  set low  [lindex $group 0 1]
  set high [lindex $group end 1]
  set from_left [expr {abs($port_x - $low) <= abs($port_x - $high)}]

  # Near half first, going away from the port, then the far half coming back
  set by_y [lsort -integer -index 2 $group]
  set half [expr {[llength $by_y] / 2}]
  if {abs($port_y - [$die yMax]) < abs($port_y - [$die yMin])} {
    set near [lrange $by_y $half end]
    set far  [lrange $by_y 0 [expr {$half - 1}]]
  } else {
    set near [lrange $by_y 0 [expr {$half - 1}]]
    set far  [lrange $by_y $half end]
  }
  set order [concat [scan_walk $near $from_left $strip_dbu] [scan_walk $far [expr {!$from_left}] $strip_dbu]]

  # Each clock keeps one run in the chain, the largest clock first. A named
  # end clock's flops both begin and end the chain, so that scan_in and
  # scan_out meet flops of the clock that times them, and the other clocks'
  # runs stand between the two halves of its run.
  set end_clock [expr {[info exists ::env(PFE_SCAN_END_CLOCK)] ? $::env(PFE_SCAN_END_CLOCK) : ""}]
  set runs {}
  foreach clock $clocks {
    if {$clock eq $end_clock} {
      continue
    }
    foreach flop $order {
      if {$clock_of([[lindex $flop 0] getName]) eq $clock} {
        lappend runs $flop
      }
    }
  }
  if {$end_clock in $clocks} {
    set own {}
    foreach flop $order {
      if {$clock_of([[lindex $flop 0] getName]) eq $end_clock} {
        lappend own $flop
      }
    }
    set half [expr {[llength $own] / 2}]
    set runs [concat [lrange $own 0 [expr {$half - 1}]] $runs [lrange $own $half end]]
  }
  set order $runs

  # No chain ends on a synchronizer's first stage, nor on the source of a
  # crossing, whose output would then reach scan_out
  set last [expr {[llength $order] - 1}]
  for {set spot $last} {$spot > 0} {incr spot -1} {
    set inst [lindex $order $spot 0]
    if {![string match $sync_first [$inst getName]] && ![scan_crossing_source $inst $clock_of([$inst getName])]} {
      break
    }
  }
  if {$spot != $last} {
    set moved [lindex $order $spot]
    set order [lreplace $order $spot $spot]
    lappend order $moved
  }

  # Nor does a run of one clock end on a synchronizer's first stage, which
  # would then feed the lockup latch at the change of clock as well as its
  # second stage (top-route-16, u_crossing.u_quiet_ready_sync.stage1): the
  # nearest flop of the run before it that is no first stage takes its place
  for {set spot 0} {$spot < $last} {incr spot} {
    set inst  [lindex $order $spot 0]
    set clock $clock_of([$inst getName])
    if {$clock eq $clock_of([[lindex $order [expr {$spot + 1}] 0] getName]) || ![string match $sync_first [$inst getName]]} {
      continue
    }
    for {set other [expr {$spot - 1}]} {$other >= 0} {incr other -1} {
      set candidate [lindex $order $other 0]
      if {$clock_of([$candidate getName]) ne $clock} {
        set other -1
        break
      }
      if {![string match $sync_first [$candidate getName]]} {
        break
      }
    }
    if {$other < 0} {
      utl::error FLW 977 "scan_stitch: the run of $clock before step $spot of chain $chain holds only first stages"
    }
    set moved [lindex $order $other]
    set order [linsert [lreplace $order $other $other] $spot $moved]
  }

  dict set orders $chain $order
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

set lockups 0
dict for {chain order} $orders {
  set in  [scan_port "scan_in\[$chain\]"]
  set out [scan_port "scan_out\[$chain\]"]

  # Input buffer at the port
  set in_net [$in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$chain"]
    $in connect $in_net
  }
  set buffer [scan_new_cell $buffer_master "scan_in_buffer_$chain" [scan_port_point $in]]
  set data   [odb::dbNet_create $block "scan_chain_${chain}_in"]
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm Y] connect $data

  set previous_clock ""
  set previous ""
  set step 0
  foreach flop $order {
    set inst  [lindex $flop 0]
    set clock $clock_of([$inst getName])

    # Lockup at a change of clock: open while the sending clock is low. It
    # hangs on the clock's root, ahead of any clock gate.
    if {$previous ne "" && $clock ne $previous_clock} {
      set latch [scan_new_cell $lockup_master "scan_lockup_${chain}_$step" [$previous getLocation]]
      [$latch findITerm CLK] connect [[scan_port $previous_clock] getNet]
      [$latch findITerm D] connect $data
      set data [odb::dbNet_create $block "scan_chain_${chain}_$step"]
      [$latch findITerm Q] connect $data
      incr lockups
    }

    set si [$inst findITerm SI]
    $si disconnect
    $si connect $data
    set data [[$inst findITerm QN] getNet]

    set previous_clock $clock
    set previous $inst
    incr step
  }

  # Lockup at the end of the chain: the copies share one order and the
  # trees of the slice and the top are skewed. It opens half a cycle after
  # the last flop, and the port budget leaves it little more than that, so it
  # stands at the port with the output buffer.
  if {$end_lockup} {
    set latch [scan_new_cell $lockup_master "scan_lockup_${chain}_end" [scan_port_point $out]]
    [$latch findITerm CLK] connect [[scan_port $previous_clock] getNet]
    [$latch findITerm D] connect $data
    set data [odb::dbNet_create $block "scan_chain_${chain}_end"]
    [$latch findITerm Q] connect $data
    incr lockups
  }

  # The RTL ties the output low, maybe with one tie for several ports: the
  # port leaves that net for one of its own, driven by an output buffer
  set old_net [$out getNet]
  if {$old_net ne "NULL"} {
    $out disconnect
    if {![llength [$old_net getBTerms]]} {
      foreach iterm [$old_net getITerms] {
        set tie [$iterm getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      if {![llength [$old_net getITerms]]} {
        odb::dbNet_destroy $old_net
      }
    }
  }
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  $out connect $out_net
  set buffer [scan_new_cell $buffer_master "scan_out_buffer_$chain" [scan_port_point $out]]
  [$buffer findITerm A] connect $data
  [$buffer findITerm Y] connect $out_net

  utl::info FLW 975 "scan_stitch: chain $chain has [llength $order] flops, from [[lindex $order 0 0] getName] to [$previous getName]"
}

# Supplies of the new cells
global_connect

utl::info FLW 976 "scan_stitch: $count flops in $chain_count chains, [dict size $domains] clocks, $lockups lockup latches"
