# ------------------------------------------------------------------------------
# spare_clock.tcl
# Spare flops' clock arrival against nearby registers
# ------------------------------------------------------------------------------

# Run in sta, one session per level and corner, with the SPARE_* variables
# that scripts/targets.mk sets and the grade's PFE_* variables, which the
# constraints read. SPARE_NEIGHBOURS is the level's file from
# scripts/spare_neighbours.py.

set label  $::env(SPARE_LABEL)
set failed 0

proc result {name passed figure limit} {
  global failed
  if {!$passed} {
    incr failed
  }
  puts [format "%s: %s %s %s" $name [expr {$passed ? "PASS" : "FAIL"}] $figure $limit]
}

# Midway between early and late, or "" where the transition does not arrive
proc midway {pin transition} {
  set early [get_property $pin arrival_min_$transition]
  set late  [get_property $pin arrival_max_$transition]
  foreach time [list $early $late] {
    if {![string is double -strict $time] || abs($time) > 1e9} {
      return ""
    }
  }
  return [expr {($early + $late) / 2.0}]
}

# Edge that a register captures on: the one that its setup check starts from
set capture_edges [dict create]
proc capture_edge {pin} {
  global capture_edges
  set cell [get_property [$pin instance] liberty_cell]
  set port [get_property $pin lib_pin_name]
  set key [get_name $cell]/$port
  if {![dict exists $capture_edges $key]} {
    set edge rise
    foreach arcs [$cell timing_arc_sets] {
      if {[$arcs role] eq "setup" && [[$arcs from] name] eq $port} {
        set edge [[lindex [$arcs timing_arcs] 0] from_edge_name]
        break
      }
    }
    dict set capture_edges $key $edge
  }
  return [dict get $capture_edges $key]
}

# Clock, the clock's edge that a register captures on and that edge's
# latency at the register's clock pin, or "" unless exactly one clock
# arrives. An inverting tree turns the edges over at the pin, and the
# transition from the other edge comes half a period later, which tells the
# two apart.
proc timing_of {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    return ""
  }
  set clock [lindex $clocks 0]
  set edge [capture_edge $pin]
  set rise [midway $pin rise]
  set fall [midway $pin fall]
  if {$rise eq "" || $fall eq ""} {
    return ""
  }
  set inverted [expr {$rise > $fall}]
  set source [expr {($edge eq "fall") != $inverted}]
  set edge_time [sta::time_sta_ui [lindex [$clock waveform] $source]]
  return [list [get_name $clock] [expr {$source ? "fall" : "rise"}] \
            [expr {($edge eq "rise" ? $rise : $fall) - $edge_time}]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc ps {value} {
  return [expr {$value eq "" ? "" : [format "%.1f" $value]}]
}

# A driver whose net reaches no input or output port is a dangling output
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

  foreach file [concat $::env(SPARE_LIBS) $::env(SPARE_NETLISTS) $::env(SPARE_SPEF) $::env(SPARE_SDC) \
                  $::env(SPARE_NEIGHBOURS)] {
    if {![file readable $file]} {
      error "no file $file"
    }
  }
  foreach library $::env(SPARE_LIBS) {
    read_liberty $library
  }
  foreach netlist $::env(SPARE_NETLISTS) {
    read_verilog $netlist
  }
  link_design $::env(SPARE_DESIGN)

  # ----------------------------------------------------------------------------
  # Parasitics and constraints
  # ----------------------------------------------------------------------------

  read_spef $::env(SPARE_SPEF)
  puts "  parasitics: $::env(SPARE_SPEF)"
  set ::clock_tree_built 1
  read_sdc $::env(SPARE_SDC)
  set_propagated_clock [all_clocks]

  # The constraints set the port loads after the parasitics were read, and
  # the timer takes a later load only with the parasitics read again
  read_spef $::env(SPARE_SPEF)

  # Without the grade's variables the constraints give release 1.0's clock
  set period [get_property [get_clocks clk] period]
  result spare_clock_period_$label [expr {abs($period - $::env(SPARE_PERIOD_PS)) < 0.5}] \
    [format "%.0fps" $period] "=$::env(SPARE_PERIOD_PS)ps"

  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    error "no annotation summary from report_parasitic_annotation"
  }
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
  result spare_clock_unannotated_nets_$label [expr {![llength $missing]}] [llength $missing] "<=0"
  foreach name [lrange $missing 0 4] {
    puts "  unannotated: $name"
  }

  # ----------------------------------------------------------------------------
  # Registers
  # ----------------------------------------------------------------------------

  # Clock pin of every register by instance name, as the layout spells it
  set clock_pin [dict create]
  foreach pin [all_registers -clock_pins] {
    set instance [$pin instance]
    if {[get_property $instance is_macro]} {
      continue
    }
    dict set clock_pin [string map {\\ ""} [get_full_name $instance]] $pin
  }

  # Level mean of each clock and edge over the registers that are not spares
  set level [dict create]
  dict for {name pin} $clock_pin {
    set timing [timing_of $pin]
    if {$timing ne "" && ![string match spare_* $name]} {
      dict lappend level [lrange $timing 0 1] [lindex $timing 2]
    }
  }

  # ----------------------------------------------------------------------------
  # Spare flops
  # ----------------------------------------------------------------------------

  set stream [open $::env(SPARE_NEIGHBOURS)]
  set header [split [gets $stream] \t]
  set rows {}
  while {[gets $stream line] >= 0} {
    lappend rows [split $line \t]
  }
  close $stream
  foreach column {instance group type tree_clock candidates} {
    if {[lsearch -exact $header $column] < 0} {
      error "$::env(SPARE_NEIGHBOURS) has no column $column"
    }
  }
  if {![llength $rows]} {
    error "$::env(SPARE_NEIGHBOURS) lists no spare flop"
  }

  set table {}
  set faults {}
  set unmatched {}
  set timed 0
  foreach row $rows {
    foreach column {instance group type tree_clock candidates} {
      set $column [lindex $row [lsearch -exact $header $column]]
    }
    if {![dict exists $clock_pin $instance]} {
      lappend faults "$instance: not a register of the netlist"
      continue
    }
    set timing [timing_of [dict get $clock_pin $instance]]
    if {$timing eq ""} {
      lappend faults "$instance: no single clock arrives"
      continue
    }
    lassign $timing clock edge time
    if {$clock ne $tree_clock} {
      lappend faults "$instance: clock $clock, traced in the layout to port '$tree_clock'"
      continue
    }
    incr timed

    # Registers within the radius that capture on the same clock edge
    set near {}
    foreach name $candidates {
      if {![dict exists $clock_pin $name]} {
        lappend unmatched $name
        continue
      }
      set other [timing_of [dict get $clock_pin $name]]
      if {[lrange $other 0 1] eq [list $clock $edge]} {
        lappend near [lindex $other 2]
      }
    }
    set near_mean [expr {[llength $near] ? [mean $near] : ""}]
    set difference [expr {$near_mean eq "" ? "" : $time - $near_mean}]
    set earliest [expr {[llength $near] ? [tcl::mathfunc::min {*}$near] : ""}]
    set latest [expr {[llength $near] ? [tcl::mathfunc::max {*}$near] : ""}]
    set level_mean ""
    if {[dict exists $level [list $clock $edge]]} {
      set level_mean [mean [dict get $level [list $clock $edge]]]
    }
    lappend table [list $instance $group $type $clock $edge [ps $time] [llength $near] [ps $near_mean] \
                     [ps $difference] [ps $earliest] [ps $latest] [ps $level_mean] [ps [expr {$level_mean eq "" ? "" : $time - $level_mean}]]]
  }

  result spare_clock_flops_$label [expr {![llength $faults]}] $timed "=[llength $rows]"
  foreach fault [lrange $faults 0 9] {
    puts "  $fault"
  }
  set unmatched [lsort -unique $unmatched]
  result spare_clock_registers_unmatched_$label [expr {![llength $unmatched]}] [llength $unmatched] "<=0"
  foreach name [lrange $unmatched 0 4] {
    puts "  not a register of the netlist: $name"
  }

  # ----------------------------------------------------------------------------
  # Table
  # ----------------------------------------------------------------------------

  set out [open $::env(SPARE_OUT).part w]
  puts $out [join {instance group type clock edge arrival_ps neighbours mean_ps difference_ps earliest_ps
                   latest_ps level_mean_ps to_level_ps} \t]
  foreach line $table {
    puts $out [join $line \t]
  }
  close $out
  file rename -force $::env(SPARE_OUT).part $::env(SPARE_OUT)

  set compared [lsearch -all -inline -not -exact -index 8 $table ""]
  if {[llength $compared]} {
    set worst [lindex $compared 0]
    foreach line $compared {
      if {abs([lindex $line 8]) > abs([lindex $worst 8])} {
        set worst $line
      }
    }
    set differences [lmap line $compared {lindex $line 8}]
    puts [format "  difference %+.1f to %+.1f ps over %d flops, largest %+.1f ps at %s" \
      [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences] [llength $compared] \
      [lindex $worst 8] [lindex $worst 0]]
  }
  set alone [llength [lsearch -all -exact -index 6 $table 0]]
  if {$alone} {
    puts "  $alone flops with no register of their clock and edge within the radius"
  }
  puts "  table: $::env(SPARE_OUT)"

} message]} {
  puts "spare_clock_$label: FAIL cannot run: $message"
  exit 1
}

exit [expr {$failed ? 1 : 0}]
