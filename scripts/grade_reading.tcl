# ------------------------------------------------------------------------------
# grade_reading.tcl
# Failing path groups of a routed layout against another clock period
# ------------------------------------------------------------------------------

# Run in sta, one session per level and corner, with these variables:
#   READ_LIBS      Liberty files of the corner
#   READ_NETLISTS  netlists, the top's last; READ_TOP names the top module
#   READ_SPEF      parasitics of the corner (one network a net)
#   READ_SDC       the mode's constraints; the period and budgets come from
#                  the PFE_* environment variables that the SDC reads
#   READ_SIDE      max (setup) or min (hold)
#   READ_OUT       report file
# The report lists every failing endpoint's group: its start and end
# registers with the bit index taken off, the count of failing endpoints, the
# worst slack and the worst path's logic depth. An input that can't be read
# ends the session with an error, so no report is written.

set side $::env(READ_SIDE)
foreach lib $::env(READ_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(READ_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(READ_TOP)
read_spef $::env(READ_SPEF)
set ::clock_tree_built 1
read_sdc $::env(READ_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(READ_SPEF)

# The register or port of a pin, with the bit index and the pin taken off
proc group_of {pin_name} {
  set name [regsub {/[A-Za-z0-9_]+$} $pin_name ""]
  set name [regsub -all {\[[0-9]+\]} $name {[*]}]
  set name [regsub -all {_[0-9]+_} $name {_*_}]
  return $name
}

set ends [find_timing_paths -path_delay $side -group_path_count 200000 -endpoint_path_count 1 -slack_max 0]
set groups [dict create]
foreach end $ends {
  set slack [get_property $end slack]
  set path  [get_property $end points]
  set start [get_full_name [get_property [lindex $path 0] pin]]
  set stop  [get_full_name [get_property [lindex $path end] pin]]
  set key   "[group_of $start] -> [group_of $stop]"
  # Logic depth: the cells between start and end, two pins each
  set depth [expr {([llength $path] - 2) / 2}]
  if {[dict exists $groups $key]} {
    lassign [dict get $groups $key] count worst worst_depth
    incr count
    if {$slack < $worst} {
      set worst $slack
      set worst_depth $depth
    }
    dict set groups $key [list $count $worst $worst_depth]
  } else {
    dict set groups $key [list 1 $slack $depth]
  }
}

set lines {}
dict for {key value} $groups {
  lassign $value count worst depth
  lappend lines [list $worst $count $depth $key]
}
set out [open $::env(READ_OUT) w]
puts $out [format "# %s paths failing at %s: %d endpoints in %d groups" \
  [expr {$side eq "max" ? "setup" : "hold"}] $::env(READ_SDC) [llength $ends] [llength $lines]]
puts $out [format "%-10s %6s %6s  %s" "worst_ps" "ends" "depth" "start -> end"]
foreach line [lsort -real -index 0 $lines] {
  lassign $line worst count depth key
  puts $out [format "%-10.1f %6d %6d  %s" $worst $count $depth $key]
}
close $out
puts "reading: [llength $ends] failing endpoints in [llength $lines] groups, $::env(READ_OUT)"
