# ------------------------------------------------------------------------------
# report_placed.tcl
# Placed timing at the slow corner in each mode, and the DEF
# ------------------------------------------------------------------------------

# Run from the level's build folder, one session per mode, with PFE_LEVEL,
# PFE_MODE, PFE_RESULTS, PFE_PROJECT, PFE_KIT and PFE_SLOW_LIBS set. Writes
# reports/placed/MODE*.txt; the functional run also writes placed.def and the
# cell counts.

set level   $::env(PFE_LEVEL)
set mode    $::env(PFE_MODE)
set reports reports/placed
file mkdir $reports

foreach lib $::env(PFE_SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(PFE_RESULTS)/3_place.odb

source $::env(PFE_KIT)/setRC.tcl

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

read_sdc $::env(PFE_PROJECT)/constraints/$level.$mode.sdc
estimate_parasitics -placement

set out [open $reports/$mode.txt w]
puts $out "wns_ps  [format %.1f [sta::worst_slack -max]]"
puts $out "tns_ps  [format %.1f [sta::total_negative_slack -max]]"
puts $out "hold_ps [format %.1f [sta::worst_slack -min]]"
close $out
report_checks -path_delay max -group_path_count 20 -format end >> $reports/$mode.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout capacitance slew} -digits 1 > $reports/${mode}_paths.txt

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

if {$mode eq "func"} {
  write_def placed.def
}

set block  [ord::get_db_block]
set counts [dict create cells 0 taps 0 slvt 0 flops 0 macros 0 area 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
    dict incr counts taps
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    dict incr counts slvt
  }
  if {[string match {SDF*} $name] || [string match {DFF*} $name]} {
    dict incr counts flops
  }
  dict incr counts cells
  dict set counts area [expr {[dict get $counts area] + $area}]
}

set summary [open $reports/cells.txt w]
puts $summary "cells        [dict get $counts cells]"
puts $summary "taps         [dict get $counts taps]"
puts $summary "flops        [dict get $counts flops]"
puts $summary "macros       [dict get $counts macros]"
puts $summary "slvt_pct     [format %.1f [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]"
puts $summary "cell_area    [format %.1f [dict get $counts area]]"
close $summary

