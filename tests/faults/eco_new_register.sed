# deliberate test bug: a register that the routed engine lacks
# Renames the served-read register of the ring interface in the patched
# netlist, so that the ECO's comparison finds a register with no partner.
s/u_ring\.served_read\$_DFFE_PP_/u_ring.served_read_copy$_DFFE_PP_/g
