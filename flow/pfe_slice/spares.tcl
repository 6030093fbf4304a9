# ------------------------------------------------------------------------------
# spares.tcl
# Slice spare groups after scan stitching
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. scan_stitch.tcl]
source [file join [file dirname [info script]] .. spares.tcl]

# Six columns by two rows over the core: no point of the core lies more than
# 17.9 um from a group centre, within the 25 um that a fix may reach
set core    [$::spare_block getCoreArea]
set columns 6
set rows    2
set pitch_x [expr {double([$core dx]) / $columns / $::spare_dbu}]
set pitch_y [expr {double([$core dy]) / $rows / $::spare_dbu}]

set groups {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] / double($::spare_dbu) + ($column + 0.5) * $pitch_x}]
    set y [expr {[$core yMin] / double($::spare_dbu) + ($row + 0.5) * $pitch_y}]
    lappend groups [list g$row$column $x $y clk full]
  }
}
spare_groups $groups
