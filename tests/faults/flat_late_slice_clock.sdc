# ------------------------------------------------------------------------------
# flat_late_slice_clock.sdc
# The north-east slice's registers clocked 400 ps late
# ------------------------------------------------------------------------------

# Read after the mode's constraints. The buffer at the slice's clock entry
# is given 400 ps, so that its registers see the clock about 400 ps after
# the other slices', as a tree unbalanced across the levels would make them.

foreach entry [get_pins -of_objects [get_nets u_slice3/clk] -filter "direction == input"] {
  set outputs [get_pins -of_objects [get_cells -of_objects $entry] -filter "direction == output"]
  set_assigned_delay -cell -from $entry -to $outputs 400
}
