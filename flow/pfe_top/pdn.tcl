# ------------------------------------------------------------------------------
# pdn.tcl
# Engine power grid from the bumps on M9 to the rails
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Bumps
# ------------------------------------------------------------------------------

# Bumps stand on a 50 um pitch over the whole engine, VDD and VSS alternating
# along each column and each row. M9 is a sheet of 2 um straps, the widest
# that the rules allow, in VDD and VSS pairs on a 6.25 um pitch, an eighth of
# the bump pitch. Each bump column then has the same pair centred under it,
# and three straps of each net run under every 16 um pad.
set bump_pitch   50.0
set bump_first_x 25.0
set bump_first_y 12.5
set pad          16.0
set strap_width  2.0
set strap_gap    1.125
set strap_pitch  [expr {$bump_pitch / 8}]
set pair_offset  [expr {($strap_gap + $strap_width) / 2}]
set m9_offset    [expr {fmod($bump_first_x - $pair_offset, $strap_pitch)}]

# Feed points for the sign-off's IR-drop analysis: five along each strap of
# the bump's own net whose centre line lies under its pad, written as its
# power sources
set die     [[ord::get_db_block] getDieArea]
set dbu     [[ord::get_db_tech] getDbUnitsPerMicron]
set width   [expr {[$die dx] / double($dbu)}]
set height  [expr {[$die dy] / double($dbu)}]
set sources [dict create VDD {} VSS {}]
set column  0
for {set x $bump_first_x} {$x < $width} {set x [expr {$x + $bump_pitch}]} {
  set row 0
  for {set y $bump_first_y} {$y < $height} {set y [expr {$y + $bump_pitch}]} {
    set net   [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set first [expr {$net eq "VDD" ? $x - $pair_offset : $x + $pair_offset}]
    for {set step -2} {$step <= 2} {incr step} {
      set strap [expr {$first + $step * $strap_pitch}]
      if {abs($strap - $x) > $pad / 2 || $strap + $strap_width / 2 > $width} {
        continue
      }
      for {set point -2} {$point <= 2} {incr point} {
        dict lappend sources $net [format {["M9", %.4f, %.3f]} $strap [expr {$y + $point * $pad / 5}]]
      }
    }
    incr row
  }
  incr column
}
set bumps [open $::env(RESULTS_DIR)/bumps.toml w]
dict for {net points} $sources {
  puts $bumps "sources.$net = \[[join $points {, }]\]"
}
close $bumps

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# M7 straps serve the spine's rails through via stacks, and the slices' M6
# pins where they cross them. M8 and M9 spread each bump's current in both
# directions: 1.6 um straps on the bump pitch alone dropped 5% on VDD and 7%
# on VSS.
#
# The M7 straps stand in VDD and VSS pairs on a 2.7 um pitch, and one pair
# straddles each slice's centre line. The drop analysis draws a slice's
# current from its M6 pins at that line, where the first grid's straps, 1 to
# 4 um away, left the pins' own run to them dropping up to 13 mV.
source [file join [file dirname [info script]] grid.tcl]
set slice_width [expr {[[[ord::get_db] findMaster pfe_slice] getWidth] / double($dbu)}]
set m7_gap      $::pfe_m7_gap
set m7_pitch    $::pfe_m7_pitch
set m7_offset   [pfe_m7_offset $slice_width]

# M8 pairs at half the M9 pitch, of narrower straps with the same sheet
# resistance, so that the M7 run from a slice's M6 pin to an M8 strap of its
# net is at most 1.6 um
set m8_width    0.96
set m8_gap      0.6
set m8_pitch    [expr {$strap_pitch / 2}]

define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width $::pfe_m7_width -spacing $m7_gap    -pitch $m7_pitch    -offset $m7_offset -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width $m8_width    -spacing $m8_gap    -pitch $m8_pitch    -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_gap -pitch $strap_pitch -offset $m9_offset -starts_with POWER -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}

# Cut pitches that keep the via arrays to the deck's spacing of 45 nm
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Slices
# ------------------------------------------------------------------------------

# Their supply pins are M6 straps, outside the M6 bands. The default V6
# arrays stand 34 nm apart where the rules want 45 nm. Each slice draws about
# 46 mA through these cuts, so the arrays are kept full at a 78 nm pitch.
#
# A slice whose bump of one net lies far from its centre line can take a
# third M7 strap of that net in each pitch, in the middle of the gap between
# the pairs, over the slice alone (PFE_SLICE_M7: INSTANCE:NET pairs, comma
# separated). M7 is already at its widest strap and M8 and M9 at their
# densest, so this is the grid's only spare conductance. A slice belongs to
# one grid only, so these grids come first, repeat the core's pairs over the
# slice and its connection to them.
if {[info exists ::env(PFE_SLICE_M7)]} {
  foreach pair [split $::env(PFE_SLICE_M7) ,] {
    lassign [split $pair :] instance net
    set box   [[[ord::get_db_block] findInst $instance] getBBox]
    set start [expr {[$box xMin] / double($dbu)}]
    set phase [expr {fmod($m7_offset + ($::pfe_m7_width + $m7_gap) / 2 + $m7_pitch / 2 - $start, $m7_pitch)}]
    if {$phase < 0} {
      set phase [expr {$phase + $m7_pitch}]
    }
    set pairs [expr {fmod($m7_offset - $start, $m7_pitch)}]
    if {$pairs < 0} {
      set pairs [expr {$pairs + $m7_pitch}]
    }
    define_pdn_grid -name extra_$instance -macro -instances $instance -voltage_domains CORE
    add_pdn_stripe -grid extra_$instance -layer M7 -width $::pfe_m7_width -spacing $m7_gap -pitch $m7_pitch \
      -offset $pairs -starts_with POWER
    add_pdn_stripe -grid extra_$instance -layer M7 -width $::pfe_m7_width -pitch $m7_pitch -offset $phase -nets $net
    add_pdn_connect -grid extra_$instance -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid extra_$instance -layers {M7 M8} -cut_pitch 0.078
  }
}

define_pdn_grid -name slices -macro -cells pfe_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

# Their pins run across them on M4: M5 and M6 straps over each memory carry
# them up to the M7 straps
define_pdn_grid -name memories -macro -cells {fakeram_256x64 fakeram7_64x256} -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12  -spacing 0.96  -pitch 2.16 -offset 1.0
add_pdn_stripe -grid memories -layer M6 -width 0.288 -spacing 1.872 -pitch 4.32 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch 0.078
