# ------------------------------------------------------------------------------
# check_flat_timing.tcl
# Flat engine timing and clock arrival across levels
# ------------------------------------------------------------------------------

# Run in sta, one session per mode and corner, with the FLAT_* variables that
# scripts/targets.mk sets. FLAT_FAULT_SDC, when set, is read last.
# FLAT_PERIOD_PS, when set, is the core period that the constraints must give.

set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set slices  $::env(FLAT_SLICES)
set reports $::env(FLAT_REPORTS)
set label   ${mode}_$corner
set failed  0

proc result {name passed figure limit} {
  global failed
  if {!$passed} {
    incr failed
  }
  puts [format "%s: %s %s %s" $name [expr {$passed ? "PASS" : "FAIL"}] $figure $limit]
}

# Midway between early and late rise, or "" where the clock does not arrive
proc midway {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  foreach time [list $early $late] {
    if {![string is double -strict $time] || abs($time) > 1e9} {
      return ""
    }
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Slice instance that holds a pin, or "" for the top's own
proc level_of {pin} {
  global slices
  set head [lindex [split [get_full_name $pin] /] 0]
  return [expr {$head in $slices ? $head : ""}]
}

# A driver whose net reaches no input or output port is a dangling output.
# An input port's net carries the port's name.
proc loaded {driver} {
  if {[llength [get_ports -quiet $driver]]} {
    set nets [get_nets -quiet $driver]
  } else {
    set nets [get_nets -quiet -of_objects [get_pins -quiet $driver]]
  }
  if {![llength $nets]} {
    return 1
  }
  foreach net $nets {
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      return 1
    }
    if {[llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      return 1
    }
  }
  return 0
}

if {[catch {

  # ----------------------------------------------------------------------------
  # Design
  # ----------------------------------------------------------------------------

  file mkdir $reports
  foreach library $::env(FLAT_LIBS) {
    read_liberty $library
  }
  read_verilog $::env(FLAT_SLICE_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design pfe_top

  # Cells without a timing model: only physical cells may stay black boxes
  set unlinked {}
  foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical]} {
      continue
    }
    set master [get_property $instance ref_name]
    if {[$instance liberty_cell] eq "NULL" && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      lappend unlinked [get_full_name $instance]
    }
  }
  result flat_unlinked_cells_$label [expr {![llength $unlinked]}] [llength $unlinked] "<=0"
  foreach name [lrange $unlinked 0 9] {
    puts "  no timing model: $name"
  }

  # ----------------------------------------------------------------------------
  # Parasitics and constraints
  # ----------------------------------------------------------------------------

  # One network a net, the slices' parts stitched under their instances by
  # scripts/merge_spef.py
  read_spef $::env(FLAT_SPEF)

  # The port budgets count from the mean arrival of propagated clocks
  set ::clock_tree_built 1
  read_sdc $::env(FLAT_SDC)
  set_propagated_clock [all_clocks]

  # A speed grade's period reaches the constraints through the environment.
  # Without it they give release 1.0's clock, which must not pass for the
  # grade's. Shift keeps its 10 ns clock, so there the setting is read back.
  if {[info exists ::env(FLAT_PERIOD_PS)] && $::env(FLAT_PERIOD_PS) ne ""} {
    if {$mode eq "shift"} {
      set applied [expr {[info exists ::pfe_period] ? $::pfe_period : -1}]
    } else {
      set applied [get_property [get_clocks clk] period]
    }
    result flat_period_$label [expr {abs($applied - $::env(FLAT_PERIOD_PS)) < 0.5}] \
      [format "%.0fps" $applied] "=$::env(FLAT_PERIOD_PS)ps"
  }

  # The slices' register files have a typical view only, as in the slice's
  # own constraints, which the top's do not repeat
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
  set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

  # The constraints set the port loads after the parasitics were read, and
  # the timer takes a later load only with the parasitics read again
  read_spef $::env(FLAT_SPEF)

  if {[info exists ::env(FLAT_FAULT_SDC)] && $::env(FLAT_FAULT_SDC) ne ""} {
    read_sdc $::env(FLAT_FAULT_SDC)
  }

  # ----------------------------------------------------------------------------
  # Annotation
  # ----------------------------------------------------------------------------

  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  # Drivers are listed one space in, and the loads of a partly annotated
  # driver two spaces in
  set missing {}
  set section ""
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partly]} {
      set section [expr {$partly eq "" ? "whole" : "partly"}]
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
      if {$section eq "partly" || [loaded $name]} {
        lappend missing $name
      }
    } elseif {![string match "  *" $line] && [string trim $line] ne ""} {
      set section ""
    }
  }
  if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    error "no annotation summary from report_parasitic_annotation"
  }
  result flat_unannotated_nets_$label [expr {![llength $missing]}] [llength $missing] "<=0"
  set inside [llength [lsearch -all -regexp $missing "^([join $slices |])/"]]
  if {[llength $missing]} {
    puts "  unannotated: $inside drivers in the slices, [expr {[llength $missing] - $inside}] in the top"
  }
  foreach name [lrange $missing 0 4] {
    puts "  unannotated: $name"
  }

  # ----------------------------------------------------------------------------
  # Slack
  # ----------------------------------------------------------------------------

  foreach {side word} {max setup min hold} {
    with_output_to_variable worst [list report_worst_slack -$side -digits 1]
    if {![regexp {worst slack \S+ (-?[0-9.]+)\s*$} $worst -> slack]} {
      error "no $word path is timed: [string trim $worst]"
    }
    result flat_${word}_$label [expr {$slack >= 0}] [format "%.1fps" $slack] ">=0ps"
    report_checks -path_delay $side -group_path_count 20 -sort_by_slack -digits 1 -fields {slew cap fanout} \
      > $reports/${label}_$word.rpt
  }

  # ----------------------------------------------------------------------------
  # Clock arrival by level
  # ----------------------------------------------------------------------------

  # Mean arrival at the rising-edge registers of clk, midway between early
  # and late, macros left out as the sign-off's port budgets leave them out
  set arrivals [dict create]
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    set time [midway $pin]
    if {$time ne ""} {
      dict lappend arrivals [level_of $pin] $time
    }
  }
  if {![dict exists $arrivals ""]} {
    error "no top register is clocked by clk"
  }
  set top_mean [mean [dict get $arrivals ""]]
  puts [format "  clk at top registers: %.1fps mean over %d" $top_mean [llength [dict get $arrivals ""]]]

  # The slices' registers see the top's arrival at the slice clock pin plus
  # the slice's own insertion delay. Specification, section 7.4, derives the
  # slice port budgets with both levels' registers at one mean arrival, and
  # the sign-off holds port registers to within 5% of the period (at least
  # 30 ps) of their level's mean, so the same bar is held across levels. In
  # shift the lockup latch at each slice chain's end absorbs up to half a
  # period.
  set period [get_property [get_clocks clk] period]
  set bar [expr {$mode eq "shift" ? $period / 2.0 : max(0.05 * $period, 30.0)}]
  foreach slice $slices {
    if {![dict exists $arrivals $slice]} {
      error "no register of $slice is clocked by clk"
    }
    set slice_mean [mean [dict get $arrivals $slice]]
    set entry {}
    foreach pin [get_pins -quiet -of_objects [get_nets $slice/clk] -filter "direction == input"] {
      set time [midway $pin]
      if {$time ne ""} {
        lappend entry $time
      }
    }
    if {![llength $entry]} {
      error "no arrival at the clock pin of $slice"
    }
    set entry [tcl::mathfunc::min {*}$entry]
    puts [format "  clk at %s: pin %.1fps, inside %.1fps, registers %.1fps mean over %d" \
      $slice $entry [expr {$slice_mean - $entry}] $slice_mean [llength [dict get $arrivals $slice]]]
    set skew [expr {abs($slice_mean - $top_mean)}]
    result clock_skew_${slice}_$label [expr {$skew <= $bar}] [format "%.1fps" $skew] [format "<=%.1fps" $bar]
  }

} message]} {
  puts "flat_timing_$label: FAIL cannot run: $message"
  exit 1
}

exit [expr {$failed ? 1 : 0}]
