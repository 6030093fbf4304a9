# ------------------------------------------------------------------------------
# spares.tcl
# Engine top spare groups after scan stitching
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. scan_stitch.tcl]
source [file join [file dirname [info script]] .. spares.tcl]

proc spare_slice_box {name} {
  set box [[$::spare_block findInst $name] getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($::spare_dbu)}}
}

lassign [spare_slice_box u_slice0] west_x0 south_y0 west_x1 south_y1
lassign [spare_slice_box u_slice3] east_x0 north_y0 east_x1 north_y1
set die [$::spare_block getDieArea]
set die_x1 [expr {[$die xMax] / double($::spare_dbu)}]

# Spine: eight columns by two rows, at most 23.3 um from a group centre
set columns 8
set pitch_x [expr {$die_x1 / $columns}]
set pitch_y [expr {($north_y0 - $south_y1) / 2}]
set groups {}
for {set row 0} {$row < 2} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend groups [list s$row$column [expr {($column + 0.5) * $pitch_x}] \
                      [expr {$south_y1 + ($row + 0.5) * $pitch_y}] clk full]
  }
}

# Channels: two groups in each half, at most 15 um from a centre
set channel_x [expr {($west_x1 + $east_x0) / 2}]
set channel_pitch [expr {($south_y1 - $south_y0) / 2}]
foreach {half base} [list c0 $south_y0 c1 $north_y0] {
  for {set row 0} {$row < 2} {incr row} {
    lappend groups [list $half$row $channel_x [expr {$base + ($row + 0.5) * $channel_pitch}] clk full]
  }
}

# South strip: six groups in a row, at most 25.0 um from a centre
set core [$::spare_block getCoreArea]
set strip_y [expr {([$core yMin] / double($::spare_dbu) + $south_y0) / 2}]
for {set column 0} {$column < 6} {incr column} {
  lappend groups [list t$column [expr {($column + 0.5) * $die_x1 / 6}] $strip_y clk full]
}

# Ring node and TAP flops, at the centroid of each clock's flops
lassign [spare_clock_centroid ring_clk] ring_x ring_y
lassign [spare_clock_centroid tck] tap_x tap_y
lappend groups [list ring $ring_x $ring_y ring_clk ring] [list tap $tap_x $tap_y tck tap]

spare_groups $groups
spare_revision_partners *u_revision*
