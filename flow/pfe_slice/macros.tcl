# ------------------------------------------------------------------------------
# macros.tcl
# Slice register files as two back-to-back pairs
# ------------------------------------------------------------------------------

# The four fakeregfile_128x64 stand on the south edge of the core in two pairs.
# In each pair the left file is unrotated and the right one mirrored, so their
# pin edges (west, M4) face outwards into the logic and their backs touch.
# From west to east: the tag banks, next to the issue queue that writes them
# and the acknowledgment merger that reads them; the channel with the retire
# pipeline; the acknowledged counts, which the retire stage reads and writes
# from the channel; the issued counts, written at acceptance east of them.

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Channel between the pairs, in microns
set channel 16.0

# West to east, by instance name
set order {*u_tag_ram0.* *u_tag_ram1.* *u_acked_ram.* *u_issued_ram.*}

set files {}
foreach pattern $order {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 921 "macros: [llength $found] register files match $pattern, one expected"
  }
  lappend files [lindex $found 0]
}

set master [[lindex $files 0 1] getMaster]
set width  [expr {[$master getWidth] / double($dbu)}]

# Centre the row of four files and the channel on the core
set span   [expr {4 * $width + $channel}]
set left   [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu - $span / 2.0}]
set bottom [expr {[$core yMin] / double($dbu)}]

set places [list \
  [list $left                                R0] \
  [list [expr {$left + $width}]              MY] \
  [list [expr {$left + 2 * $width + $channel}] R0] \
  [list [expr {$left + 3 * $width + $channel}] MY]]

foreach file $files place $places {
  lassign $file name inst
  lassign $place x orientation
  place_macro -macro_name $name -location [list $x $bottom] -orientation $orientation
  $inst setPlacementStatus FIRM
  utl::info FLW 922 "macros: $name at [format {%.3f %.3f} $x $bottom] $orientation"
}
