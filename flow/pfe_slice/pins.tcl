# ------------------------------------------------------------------------------
# pins.tcl
# Slice pins on the north edge, facing the spine
# ------------------------------------------------------------------------------

# The slice is drawn as the south-west copy (R0), so its east end lies at the
# spine's centre in every copy: broadcast and drain sit there. The mesh links
# take the west end and the clock, reset, BIST and scan pins the middle.

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set north [expr {[$die yMax] / double($dbu)}]

# Bits of the named ports, in the order given and by ascending index
proc port_bits {names} {
  set block [ord::get_db_block]
  set bits {}
  foreach name $names {
    set found {}
    foreach bterm [$block getBTerms] {
      set bit [$bterm getName]
      if {$bit eq $name} {
        lappend found [list -1 $bit]
      } elseif {[regexp {^(.*)\[([0-9]+)\]$} $bit -> base index] && $base eq $name} {
        lappend found [list $index $bit]
      }
    }
    if {![llength $found]} {
      utl::error FLW 911 "pins: no port $name"
    }
    foreach pair [lsort -integer -index 0 $found] {
      lappend bits [lindex $pair 1]
    }
  }
  return $bits
}

# Spread the bits evenly from x0 to x1 (shares of the width) on M5
proc place_span {bits first last} {
  upvar width width north north
  set count [llength $bits]
  set x0 [expr {$first * $width}]
  set x1 [expr {$last * $width}]
  set step [expr {$count > 1 ? ($x1 - $x0) / ($count - 1) : 0}]
  set index 0
  foreach bit $bits {
    set x [expr {$x0 + $index * $step}]
    place_pin -pin_name $bit -layer M5 -location [list $x $north] -force_to_die_boundary
    incr index
  }
}

# ------------------------------------------------------------------------------
# Mesh links, west end
# ------------------------------------------------------------------------------

set links {}
for {set link 0} {$link < 3} {incr link} {
  lappend links "ack_valid\[$link\]"
  for {set bit [expr {12 * $link}]} {$bit < 12 * ($link + 1)} {incr bit} {
    lappend links "ack_data\[$bit\]"
  }
}
lappend links {*}[port_bits {wb_ready wb_valid wb_data}]
place_span $links 0.04 0.40

# ------------------------------------------------------------------------------
# Clock, reset, BIST and scan, middle
# ------------------------------------------------------------------------------

place_span [port_bits {scan_in scan_out scan_en test_mode rst_n clk bist_start bist_done bist_fail slice_id}] 0.44 0.56

# ------------------------------------------------------------------------------
# Drain and broadcast, east end
# ------------------------------------------------------------------------------

place_span [port_bits {dr_valid dr_group dr_error dr_retired dr_error_acks dr_stray_acks dr_busy dr_quiet bc_credit}] 0.60 0.70
place_span [port_bits {bc_valid bc_op bc_group bc_len bc_addr}] 0.72 0.96

# ------------------------------------------------------------------------------
# Every port placed
# ------------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 912 "pins: [$bterm getName] has no place"
  }
}
