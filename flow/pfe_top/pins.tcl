# ------------------------------------------------------------------------------
# pins.tcl
# Mesh pins on the south edge, control pins on the west
# ------------------------------------------------------------------------------

# Writeback link s and acknowledgment links 3s to 3s+2 sit below the mesh
# ports of slice s: slices 0 and 2 (west copies) at the west end of the south
# edge, slices 1 and 3 at its east end, and the command and record ports in
# the middle. The ring, TAP, scan, clock and reset pins stand on the west
# edge along the spine, next to the ring node and the TAP.

set block  [ord::get_db_block]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set die    [$block getDieArea]
set width  [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

# Bits of the named ports, in the order given and by ascending index
proc port_bits {names} {
  set bits {}
  foreach name $names {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set bit [$bterm getName]
      if {$bit eq $name} {
        lappend found [list -1 $bit]
      } elseif {[regexp {^(.*)\[([0-9]+)\]$} $bit -> base index] && $base eq $name} {
        lappend found [list $index $bit]
      }
    }
    if {![llength $found]} {
      utl::error FLW 981 "pins: no port $name"
    }
    foreach pair [lsort -integer -index 0 $found] {
      lappend bits [lindex $pair 1]
    }
  }
  return $bits
}

# Bits of one slice's writeback and acknowledgment links
proc link_bits {slice} {
  set bits [list "wb_ready\[$slice\]" "wb_valid\[$slice\]"]
  for {set bit [expr {96 * $slice}]} {$bit < 96 * ($slice + 1)} {incr bit} {
    lappend bits "wb_data\[$bit\]"
  }
  for {set link [expr {3 * $slice}]} {$link < 3 * ($slice + 1)} {incr link} {
    lappend bits "ack_valid\[$link\]"
    for {set bit [expr {12 * $link}]} {$bit < 12 * ($link + 1)} {incr bit} {
      lappend bits "ack_data\[$bit\]"
    }
  }
  return $bits
}

# Spread the bits evenly along one edge, from first to last (shares of it)
proc place_span {bits edge first last layer} {
  upvar width width height height
  set length [expr {$edge eq "south" ? $width : $height}]
  set count  [llength $bits]
  set start  [expr {$first * $length}]
  set step   [expr {$count > 1 ? ($last - $first) * $length / ($count - 1) : 0}]
  set index  0
  foreach bit $bits {
    set along [expr {$start + $index * $step}]
    set location [expr {$edge eq "south" ? [list $along 0] : [list 0 $along]}]
    place_pin -pin_name $bit -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# ------------------------------------------------------------------------------
# South edge: mesh
# ------------------------------------------------------------------------------

place_span [concat [link_bits 0] [link_bits 2]] south 0.01 0.32 M5
place_span [port_bits {cmd_ready cmd_valid cmd_data}] south 0.34 0.49 M5
place_span [port_bits {rec_ready rec_valid rec_addr rec_data}] south 0.51 0.66 M5
place_span [concat [link_bits 1] [link_bits 3]] south 0.68 0.99 M5

# ------------------------------------------------------------------------------
# West edge: clocks, resets, scan, ring and TAP, along the spine
# ------------------------------------------------------------------------------

set spine_low  0.38
set spine_high 0.64
place_span [port_bits {
  clk rst_n test_mode scan_en scan_in scan_out
  ring_clk ring_rst_n ring_in ring_out
  tck tms tdi tdo por_n
}] west $spine_low $spine_high M4

# ------------------------------------------------------------------------------
# Every port placed
# ------------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 982 "pins: [$bterm getName] has no place"
  }
}
