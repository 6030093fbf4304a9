# ------------------------------------------------------------------------------
# macros.tcl
# Four slices around the spine, memories beside the record builder
# ------------------------------------------------------------------------------

# Two slices stand below the spine and two above it, each with its long edge
# against the spine. The slice is drawn with its ports on its north edge and
# its broadcast and drain ports at its east end, so the south-west copy is
# unrotated, the south-east one mirrored in y, the north-west one mirrored in
# x and the north-east one turned half round: every copy then has its ports
# on the spine and its broadcast and drain ports at the spine's centre. A strip
# of rows along the south edge is left for the mesh port buffers.

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]

# Strip height and channel width from the outline, in microns
set strip   $::env(PFE_STRIP)
set channel $::env(PFE_CHANNEL)

proc micron {value} {
  upvar dbu dbu
  expr {$value / double($dbu)}
}

proc find_macro {pattern master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 971 "macros: [llength $found] instances of $master match $pattern, one expected"
  }
  return [lindex $found 0]
}

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  utl::info FLW 972 "macros: [$inst getName] at [format {%.3f %.3f} $x $y] $orientation"
}

# ------------------------------------------------------------------------------
# Slices
# ------------------------------------------------------------------------------

set slice_master [[find_macro u_slice0 pfe_slice] getMaster]
set slice_width  [micron [$slice_master getWidth]]
set slice_height [micron [$slice_master getHeight]]

set west   [micron [$die xMin]]
set east   [expr {$west + $slice_width + $channel}]
set lower  [expr {[micron [$die yMin]] + $strip}]
set spine  [expr {$lower + $slice_height}]
set upper  [expr {[micron [$die yMax]] - $slice_height}]

place [find_macro u_slice0 pfe_slice] $west $lower R0
place [find_macro u_slice1 pfe_slice] $east $lower MY
place [find_macro u_slice2 pfe_slice] $west $upper MX
place [find_macro u_slice3 pfe_slice] $east $upper R180

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

# East of the broadcast and drain ports, the fence-order table (pins turned
# east) and the record buffer (pins west) face each other across the record
# builder, and are centred in the spine's height.
set spine_height [expr {$upper - $spine}]
set builder      17.28

set fence  [find_macro u_fence_ram.* fakeram_256x64]
set record [find_macro u_record_ram.* fakeram7_64x256]

set fence_width   [micron [[$fence getMaster] getWidth]]
set fence_height  [micron [[$fence getMaster] getHeight]]
set record_height [micron [[$record getMaster] getHeight]]

set record_width [micron [[$record getMaster] getWidth]]

# Rows stop a halo short of each memory. Where a row's end fell under an M7
# strap (top-route-15, the record buffer's west edge), the grid's via stack
# there was cut to the rails' overlap and left M5 pads 336 nm wide, a width
# that the rules bar (M5.W.3). The record buffer moves east, and the
# fence-order table west of it, a site at a time until every row end beside
# them is 0.1 um clear of the straps, allowing a site either way for the
# rows' own grid.
source [file join [file dirname [info script]] grid.tcl]
set site     [micron [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_halo $::env(MACRO_ROWS_HALO_X)

proc clear_of_straps {end} {
  upvar site site slice_width slice_width
  foreach edge [list [expr {$end - $site}] $end [expr {$end + $site}]] {
    if {[pfe_m7_clearance $slice_width $edge] < 0.1} {
      return 0
    }
  }
  return 1
}

set start    [expr {$east + 0.64 * $slice_width}]
set record_x ""
for {set step 0} {$step <= 50 && $record_x eq ""} {incr step} {
  set x [expr {$start + $step * $site}]
  if {![clear_of_straps [expr {$x - $row_halo}]] || ![clear_of_straps [expr {$x + $record_width + $row_halo}]]} {
    continue
  }
  for {set wider 0} {$wider <= 50} {incr wider} {
    set left [expr {$x - $builder - $wider * $site - $fence_width}]
    if {[clear_of_straps [expr {$left - $row_halo}]] && [clear_of_straps [expr {$left + $fence_width + $row_halo}]]} {
      set record_x $x
      set fence_x  $left
      break
    }
  }
}
if {$record_x eq ""} {
  utl::error FLW 973 "macros: no place for the memories within 50 sites whose row ends clear the M7 straps"
}
utl::info FLW 974 [format "macros: record buffer %.3f um east, builder %.3f um wide, to clear the M7 straps" \
  [expr {$record_x - $start}] [expr {$record_x - $fence_x - $fence_width}]]

place $fence  $fence_x  [expr {$spine + ($spine_height - $fence_height) / 2}]  MY
place $record $record_x [expr {$spine + ($spine_height - $record_height) / 2}] R0

# ------------------------------------------------------------------------------
# North row
# ------------------------------------------------------------------------------

# Only the channel's stretch of the top row is free of the slices, and the
# grid's via stacks on its north rail took the M7 straps there 27 nm beyond
# the die (top-route-19). The row goes once the macros stand, since the core
# area follows the rows.
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] >= [$die yMax]} {
    utl::info FLW 978 "macros: row [$row getName] on the north edge removed"
    odb::dbRow_destroy $row
  }
}
