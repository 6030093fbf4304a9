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
# along each column and each row. Under every column run one VDD and one VSS
# strap on M9, inside the bump's 16 um pad, so each bump feeds its own net's
# strap over the pad's footprint.
set bump_pitch   50.0
set bump_first_x 25.0
set bump_first_y 12.5
set pad          16.0
set m9_width     1.6
set m9_spacing   2.4
set m9_offset    [expr {$bump_first_x - ($m9_spacing + $m9_width) / 2}]

# Feed points for the sign-off's IR-drop analysis: five on each bump's own
# strap, spread over the pad, written as its power sources
set die     [[ord::get_db_block] getDieArea]
set dbu     [[ord::get_db_tech] getDbUnitsPerMicron]
set width   [expr {[$die dx] / double($dbu)}]
set height  [expr {[$die dy] / double($dbu)}]
set sources [dict create VDD {} VSS {}]
set column  0
for {set x $bump_first_x} {$x < $width} {set x [expr {$x + $bump_pitch}]} {
  set row 0
  for {set y $bump_first_y} {$y < $height} {set y [expr {$y + $bump_pitch}]} {
    set net    [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set strap  [expr {$net eq "VDD" ? $x - ($m9_spacing + $m9_width) / 2 : $x + ($m9_spacing + $m9_width) / 2}]
    for {set point -2} {$point <= 2} {incr point} {
      dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap [expr {$y + $point * $pad / 5}]]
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
# pins where they cross them; M8 joins the M7 straps to the M9 columns.
define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544     -spacing 4.856        -pitch 10.8        -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6       -spacing 10.9         -pitch 25.0        -offset 5.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $bump_pitch -offset $m9_offset -starts_with POWER -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7}

# Cut pitches that keep the via arrays to the deck's spacing
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Slices
# ------------------------------------------------------------------------------

# Their supply pins are M6 straps, outside the M6 bands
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
