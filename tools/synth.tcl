# ------------------------------------------------------------------------------
# synth.tcl
# gatesyn script: one level at the slow corner
# ------------------------------------------------------------------------------

# Run by tools.mk as `gatesyn tools/synth.tcl`, with the level in SYNTH_* variables.

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# LVT first, since the first library gives the units and the flops; macros last
read_liberty {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)
set_dont_use $::env(SYNTH_DONT_USE)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# Registers keep their names and polarity, so that the sign-off's RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes {*}$::env(SYNTH_SOURCES)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Revision ties and their nets stay as the RTL places them, unbuffered, so
# that a metal change to a spare tie changes the value read. Only the speed
# grade's RTL has them.
set revision_ties [get_cells -quiet *u_revision.*]
if {[llength $revision_ties] > 0} {
  set_dont_touch $revision_ties
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $revision_ties]]
}

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synthesize -stages $out/stages

write_netlist $out/$top.v
write_register_record $out/registers.txt

report_results                         > $out/results.txt
report_cell_usage                      > $out/cells.txt
report_design_area                     > $out/area.txt
report_estimate -path_count 20         > $out/estimate.txt
report_checks -path_count 20 -digits 1 > $out/paths.txt
report_check_types -violators          > $out/electrical.txt
