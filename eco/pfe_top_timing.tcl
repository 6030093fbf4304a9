# ------------------------------------------------------------------------------
# pfe_top_timing.tcl
# Timing fix of the routed top: two port buffer chains shortened
# ------------------------------------------------------------------------------

# The routed top misses setup at SS from wb_ready[2] into u_slice2 by 13.2 ps
# and from wb_ready[3] into u_slice3 by 4.6 ps, in the three core-clock modes.
# Each path crosses a south slice and the spine on five buffers. The first
# three of each stand within 11 um of one another in the south strip, so
# the second and third drive nothing but the next buffer and add about 33 ps
# without a wire to drive. Both are removed, and the first buffer drives the
# fourth. Read by flow/eco.tcl in the lists of scripts/eco_compare.py.
set eco_removed {rebuffer2247 rebuffer6078 rebuffer6080 rebuffer6081}
set eco_added   {}
set eco_moved   {
  {rebuffer8899 A net6026 net1314}
  {rebuffer8901 A net6029 net1315}
}
