# ------------------------------------------------------------------------------
# eco_endpoints.tcl
# Setup and hold slack at the ECO's endpoints
# ------------------------------------------------------------------------------

# Run in openroad with ENDPOINT_LIBS, ENDPOINT_DB (the sign-off's layout
# database), ENDPOINT_SPEF, ENDPOINT_SDC and ENDPOINT_LIST (one register pin
# a line, as the ECO's comparison prints them). Prints one line a pin with
# its worst setup and hold slack, in the libraries' unit (ps).

foreach lib $::env(ENDPOINT_LIBS) {
  read_liberty $lib
}
read_db $::env(ENDPOINT_DB)
read_spef $::env(ENDPOINT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ENDPOINT_SDC)
set_propagated_clock [all_clocks]

set stream [open $::env(ENDPOINT_LIST)]
set pins [split [string trim [read $stream]] "\n"]
close $stream

foreach name $pins {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "endpoint $name FAIL not found"
    continue
  }
  set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack]
  set hold  [get_property [lindex [find_timing_paths -to $pin -path_delay min] 0] slack]
  puts [format "endpoint %-40s setup %8.1f hold %8.1f" $name $setup $hold]
}
