# ------------------------------------------------------------------------------
# eco.tcl
# Functional ECO on the routed engine
# ------------------------------------------------------------------------------

# Run with PFE_DB (the routed start), PFE_PATCH (the patch as Tcl lists from
# scripts/eco_compare.py), PFE_RESULTS (the ECO's results folder), PFE_REPORTS
# and the flow's routing layer variables. Start cells never move: every cell
# is locked while the new ones are legalized, and only fill cells near the new
# cells make way for them.

read_db $::env(PFE_DB)
source $::env(PFE_PATCH)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Database names escape the brackets of bus bits and register names
proc find_object {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\] $ \\$} $name] [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL" && $object ne ""} {
      return $object
    }
  }
  utl::error FLW 990 "eco: no [string tolower $kind] $name in the routed database"
}

set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL" && $net ne ""} {
    dict set touched [$net getName] $net
  }
}

# ------------------------------------------------------------------------------
# Placement held
# ------------------------------------------------------------------------------

# Fill and decap cells are the kit's spacer cells
set fill_masters {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fill_masters [$master getName]
    }
  }
}
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

global_route -start_incremental

# ------------------------------------------------------------------------------
# Cells removed
# ------------------------------------------------------------------------------

set freed {}
foreach name $eco_removed {
  set inst [find_object Inst $name]
  lappend freed [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      touch [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
}
puts "eco: removed [llength $eco_removed] cells"

# ------------------------------------------------------------------------------
# Cells added
# ------------------------------------------------------------------------------

set added_insts {}
foreach cell $eco_added {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 991 "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $pins {
    if {[string match eco_net_* $net_name]} {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
      }
    } else {
      set net [find_object Net $net_name]
    }
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend added_insts $inst
}
puts "eco: added [llength $added_insts] cells"

# ------------------------------------------------------------------------------
# Pins moved
# ------------------------------------------------------------------------------

foreach move $eco_moved {
  lassign $move inst_name pin old_name new_name
  set iterm [[find_object Inst $inst_name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  if {[string match eco_net_* $new_name]} {
    set net [$block findNet $new_name]
  } else {
    set net [find_object Net $new_name]
  }
  $iterm connect $net
  touch $net
}
puts "eco: moved [llength $eco_moved] pins"

# Nets that lost every pin
foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}

global_connect

# ------------------------------------------------------------------------------
# New cells placed
# ------------------------------------------------------------------------------

# Each new cell starts at the mean of the placed pins it connects to; a
# second pass lets cells fed only by new cells follow them
proc pin_centre {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
        continue
      }
      set box [$other_inst getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

foreach pass {1 2} {
  foreach inst $added_insts {
    set centre [pin_centre $inst]
    if {[llength $centre] == 2} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}

# Fill cells in the new cell's row and the rows beside it, up to a micron
# either side, give way
set x_window [expr {int(1.0 * $dbu)}]
set y_window [[[lindex [$block getRows] 0] getSite] getHeight]
set fill_removed {}
foreach inst $added_insts {
  set box [$inst getBBox]
  set x_low  [expr {[$box xMin] - $x_window}]
  set x_high [expr {[$box xMax] + $x_window}]
  set y_low  [expr {[$box yMin] - $y_window}]
  set y_high [expr {[$box yMax] + $y_window}]
  foreach other [$block getInsts] {
    if {[[$other getMaster] getName] ni $fill_masters} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMax] > $x_low && [$other_box xMin] < $x_high &&
        [$other_box yMax] > $y_low && [$other_box yMin] < $y_high} {
      lappend fill_removed [$other getName]
      odb::dbInst_destroy $other
    }
  }
}
puts "eco: removed [llength $fill_removed] fill cells beside the new cells"

foreach inst [$block getInsts] {
  if {[lsearch -exact $added_insts $inst] < 0 && [$inst getPlacementStatus] ne "NONE"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
check_placement -verbose

# Start cells go back to their own status
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

foreach inst $added_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      touch [$iterm getNet]
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: rerouting [dict size $touched] nets"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -end_incremental

detailed_route -output_drc $::env(PFE_REPORTS)/eco_route_drc.rpt -verbose 1
check_antennas -report_file $::env(PFE_REPORTS)/eco_antennas.log

# ------------------------------------------------------------------------------
# Fill and supplies
# ------------------------------------------------------------------------------

filler_placement -prefix ECO_FILLER_ $fill_masters
global_connect
check_placement -verbose

set stream [open $::env(PFE_REPORTS)/eco_changes.txt w]
puts $stream "cells removed  [llength $eco_removed]"
puts $stream "cells added    [llength $eco_added]"
puts $stream "pins moved     [llength $eco_moved]"
puts $stream "fill replaced  [llength $fill_removed]"
puts $stream "nets rerouted  [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  puts $stream "  net $name"
}
foreach name $fill_removed {
  puts $stream "  fill $name"
}
close $stream

write_db $::env(PFE_RESULTS)/6_1_fill.odb
