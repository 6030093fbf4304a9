# ------------------------------------------------------------------------------
# revision_ties.tcl
# Revision tie cells and nets held as synthesized
# ------------------------------------------------------------------------------

# Run before the floorplan's tie repair, which would replace each tie by one
# new tie for each load. A revision bit is changed later by a metal edit to
# the spare tie beside it, so every tie and its net must keep their names.
set revision_ties [get_cells *u_revision.*]
if {[llength $revision_ties] == 0} {
  error "no revision tie cells (*u_revision.*) in the netlist"
}

set revision_nets [get_nets -of_objects [get_pins -of_objects $revision_ties -filter "direction == output"]]
if {[llength $revision_nets] != [llength $revision_ties]} {
  error "[llength $revision_ties] revision ties drive [llength $revision_nets] nets"
}

set_dont_touch $revision_ties
set_dont_touch $revision_nets

foreach tie $revision_ties {
  set net [get_nets -of_objects [get_pins -of_objects $tie -filter "direction == output"]]
  puts "revision tie [get_full_name $tie] [get_property $tie ref_name] drives [get_full_name $net]"
}
