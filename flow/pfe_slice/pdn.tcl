# ------------------------------------------------------------------------------
# pdn.tcl
# Slice power grid from the rails to M6 pins
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# M6 straps between the bands
# ------------------------------------------------------------------------------

# The M6 straps are the slice's supply pins, which the top reaches from M7.
# One VDD and one VSS strap stand in each gap between two M6 bands, at a
# quarter and three quarters of the gap.

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]

set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    lappend bands [list [$box yMin] [$box yMax]]
  }
}
set bands [lsort -integer -index 0 $bands]
if {[llength $bands] < 2} {
  utl::error FLW 941 "pdn: the M6 bands are missing"
}

set period   [expr {([lindex $bands 1 0] - [lindex $bands 0 0]) / double($dbu)}]
set gap_low  [expr {[lindex $bands 0 1] / double($dbu)}]
set gap      [expr {[lindex $bands 1 0] / double($dbu) - $gap_low}]
set m6_width 0.288

# pdngen counts a strap's offset from the core's lower edge to its centre line
set m6_offset  [expr {$gap_low + $gap / 4 - [$core yMin] / double($dbu)}]
set m6_spacing [expr {$gap / 2 - $m6_width}]

# ------------------------------------------------------------------------------
# Standard-cell grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12     -spacing 2.04         -pitch 4.32    -offset 1.0
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $period -offset $m6_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ------------------------------------------------------------------------------
# Register files
# ------------------------------------------------------------------------------

# Their VDD and VSS pins run across them on M4. Each file draws 2 mW through
# them, and with only the core's M5 straps, two of each net over a file, the
# files dropped 0.59% against the slice's 0.5%. Their own M5 straps come at a
# quarter of the core pitch, seven of each net over a file, and keep 0.6 um
# clear of both edges, where the pins are entered.
define_pdn_grid -name regfiles -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.64 -number_of_straps 7
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
