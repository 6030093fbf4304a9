# ------------------------------------------------------------------------------
# grid.tcl
# Place of the engine's M7 supply straps, shared by macros.tcl and pdn.tcl
# ------------------------------------------------------------------------------

# The M7 straps stand in VDD and VSS pairs on a 2.7 um pitch, and one pair
# straddles each slice's centre line (see pdn.tcl). The offset is the centre
# of the first VDD strap; the VSS strap's centre is a width and a gap east.
set ::pfe_m7_width 0.544
set ::pfe_m7_gap   0.156
set ::pfe_m7_pitch $::env(PFE_M7_PITCH)

proc pfe_m7_offset {slice_width} {
  set offset [expr {fmod($slice_width / 2 - ($::pfe_m7_width + $::pfe_m7_gap) / 2, $::pfe_m7_pitch)}]
  if {$offset < 1.0} {
    set offset [expr {$offset + $::pfe_m7_pitch}]
  }
  return $offset
}

# Distance in um from x to the nearest M7 strap of either net, 0 under one
proc pfe_m7_clearance {slice_width x} {
  set offset [pfe_m7_offset $slice_width]
  set half   [expr {$::pfe_m7_width / 2}]
  set best   1e9
  foreach centre [list $offset [expr {$offset + $::pfe_m7_width + $::pfe_m7_gap}]] {
    set phase [expr {fmod($x - $centre, $::pfe_m7_pitch)}]
    if {$phase < 0} {
      set phase [expr {$phase + $::pfe_m7_pitch}]
    }
    set away [expr {min($phase, $::pfe_m7_pitch - $phase) - $half}]
    set best [expr {min($best, max($away, 0.0))}]
  }
  return $best
}
