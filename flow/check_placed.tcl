# ------------------------------------------------------------------------------
# check_placed.tcl
# Constraints, macros and supplies of a placed level
# ------------------------------------------------------------------------------

# Run from the level's build folder, one session per mode, with PFE_LEVEL,
# PFE_MODE, PFE_RESULTS, PFE_PROJECT, PFE_KIT and PFE_SLOW_LIBS set, on the
# database after global placement. Fails on a constraint that matches
# nothing, an unconstrained endpoint, an illegal macro or an unconnected supply.
# The functional run also writes global.def and global.v.

set level   $::env(PFE_LEVEL)
set mode    $::env(PFE_MODE)
set reports reports/check
file mkdir $reports

foreach lib $::env(PFE_SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(PFE_RESULTS)/3_3_place_gp.odb

if {$mode eq "func"} {
  write_def global.def
}

set faults {}

# ------------------------------------------------------------------------------
# Constraints that match nothing
# ------------------------------------------------------------------------------

# Each query of the constraints is wrapped while they are read, and an empty
# answer is recorded with the query's words.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set ::pfe_empty {}
foreach query $queries {
  rename ::$query ::pfe_plain_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::pfe_plain_QUERY {*}$args]
    if {![llength $found]} {
      lappend ::pfe_empty "QUERY $args"
    }
    return $found
  }]
}

read_sdc $::env(PFE_PROJECT)/constraints/$level.$mode.sdc

foreach query $queries {
  rename ::$query {}
  rename ::pfe_plain_$query ::$query
}
foreach empty $::pfe_empty {
  lappend faults "constraint matches nothing: $empty"
}

# ------------------------------------------------------------------------------
# Unconstrained endpoints
# ------------------------------------------------------------------------------

source $::env(PFE_KIT)/setRC.tcl
estimate_parasitics -placement

check_setup -verbose -unconstrained_endpoints > $reports/$mode.unconstrained.txt
set text [read [set file [open $reports/$mode.unconstrained.txt]]]
close $file
if {[regexp {(\d+) unconstrained endpoints?} $text -> count] && $count > 0} {
  lappend faults "$count unconstrained endpoints in $mode, listed in $reports/$mode.unconstrained.txt"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set grid  [$tech getManufacturingGrid]
set core  [$block getCoreArea]

set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

  if {[$inst getPlacementStatus] ne "FIRM"} {
    lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend faults "macro $name is turned ([$inst getOrient])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
}

foreach first $macros {
  foreach second $macros {
    lassign $first  name1 ax0 ay0 ax1 ay1
    lassign $second name2 bx0 by0 bx1 by1
    if {[string compare $name1 $name2] >= 0} {
      continue
    }
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      lappend faults "macros $name1 and $name2 overlap"
    }
  }
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr open
      if {$open <= 10} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if {$open > 10} {
  lappend faults "[expr {$open - 10}] more supply pins unconnected"
}

# Cells are not yet on their rows after global placement, so the grid and
# the macros are checked as at the floorplan
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $reports/$net.grid.rpt} message]} {
    lappend faults "grid of $net: $message"
  }
}

# ------------------------------------------------------------------------------
# Netlist for the equivalence check
# ------------------------------------------------------------------------------

# Without taps, and without the scan outputs, which the RTL ties low and the
# stitched chains now drive
if {$mode eq "func"} {
  set taps {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
        lappend taps [$master getName]
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
  write_verilog -remove_cells $taps global.v
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

set out [open $reports/$mode.txt w]
foreach fault $faults {
  puts $out $fault
  puts "FAULT: $fault"
}
close $out
if {[llength $faults]} {
  utl::error FLW 951 "check_placed: [llength $faults] faults in $level, mode $mode"
}
utl::info FLW 952 "check_placed: $level, mode $mode: clean"
