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
set width  [$master getWidth]

# A pin column that lies on or near an M5 track gets its access via right on
# the pins, and the via's M4 landing then reaches the files' own M4 supply
# stripes, 24 nm behind the pins. Every pin column is put midway between two
# M5 tracks: the files of a pair stand 50 to 100 nm apart, which also keeps
# their obstructions at the kit's spacing, the second pair starts
# a whole number of M5 pitches after the first, and the row is shifted by a
# few nm.
set pin_box [[lindex [$master getMTerms] 0] getBBox]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set pin_box [$mterm getBBox]
    break
  }
}
set pin_r0 [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_my [expr {$width - $pin_r0}]

set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set origin [lindex $tracks 0]
set pitch  [expr {[lindex $tracks 1] - $origin}]
set back   [expr {$pitch + (-($width + $pin_my - $pin_r0) % $pitch)}]
set gap    [expr {round($channel * $dbu / $pitch) * $pitch - (2 * $width + $back) % $pitch}]

# Centre the row of four files and the channel on the core, in database units
set span   [expr {4 * $width + 2 * $back + $gap}]
set left   [expr {([$core xMin] + [$core xMax]) / 2 - $span / 2}]
set bottom [$core yMin]

set places [list \
  [list 0                                       R0] \
  [list [expr {$width + $back}]                 MY] \
  [list [expr {2 * $width + $back + $gap}]      R0] \
  [list [expr {3 * $width + 2 * $back + $gap}] MY]]

set best_shift 0
set best_worst $pitch
for {set shift 0} {$shift < $pitch} {incr shift} {
  set worst 0
  foreach place $places {
    lassign $place offset orientation
    set column [expr {$left + $shift + $offset + ($orientation eq "R0" ? $pin_r0 : $pin_my)}]
    set phase  [expr {($column - $origin) % $pitch}]
    set worst  [expr {max($worst, abs($phase - $pitch / 2))}]
  }
  if {$worst < $best_worst} {
    set best_shift $shift
    set best_worst $worst
  }
}
set left [expr {$left + $best_shift}]
utl::info FLW 923 "macros: row shifted by [format %.3f [expr {$best_shift / double($dbu)}]] um, pin columns within [format %.3f [expr {$best_worst / double($dbu)}]] um of midway between M5 tracks"

foreach file $files place $places {
  lassign $file name inst
  lassign $place offset orientation
  set x [expr {($left + $offset) / double($dbu)}]
  set y [expr {$bottom / double($dbu)}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  utl::info FLW 922 "macros: $name at [format {%.3f %.3f} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] $orientation"
}

