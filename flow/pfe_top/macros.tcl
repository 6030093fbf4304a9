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

# Strip height and channel width, in microns
set strip   6.48
set channel 10.044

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

set record_x [expr {$east + 0.64 * $slice_width}]
set fence_x  [expr {$record_x - $builder - $fence_width}]

place $fence  $fence_x  [expr {$spine + ($spine_height - $fence_height) / 2}]  MY
place $record $record_x [expr {$spine + ($spine_height - $record_height) / 2}] R0
