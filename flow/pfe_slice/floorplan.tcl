# ------------------------------------------------------------------------------
# floorplan.tcl
# Slice floorplan hook: scan flops and M6 bands
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/scan_swap.tcl

# ------------------------------------------------------------------------------
# M6 bands for the top
# ------------------------------------------------------------------------------

# The top routes over the slices on a third of their M6 tracks. Each period of
# 96 tracks (6.144 um) starts with a band of 32 tracks that the slice may not
# use; the slice's M6 straps and wires take the other 64. The abstract shows
# the bands as free.

set block [ord::get_db_block]
set m6    [[ord::get_db_tech] findLayer M6]
set die   [$block getDieArea]
set grid  [$block findTrackGrid $m6]
set pitch [$m6 getPitch]

set period 96
set band   32

set tracks [$grid getGridY]
set bands  0
for {set first 0} {$first < [llength $tracks]} {incr first $period} {
  set last [expr {min($first + $band, [llength $tracks]) - 1}]
  set low  [expr {max([lindex $tracks $first] - $pitch / 2, [$die yMin])}]
  set high [expr {min([lindex $tracks $last] + $pitch / 2, [$die yMax])}]
  odb::dbObstruction_create $block $m6 [$die xMin] $low [$die xMax] $high
  incr bands
}

utl::info FLW 931 "floorplan: $bands M6 bands of $band tracks every $period"
