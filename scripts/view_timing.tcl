# ------------------------------------------------------------------------------
# view_timing.tcl
# Port slacks of a netlist or a timing view
# ------------------------------------------------------------------------------

# Run in sta with the TIMING_* variables that the Makefile sets, once on the
# flat netlist (TIMING_SIDE flat) and once on a one-instance wrapper of its
# timing view (view), under the same constraints. Writes one line a port, one
# more an input for its ends inside the design, and on the flat side one a
# port group for its paths between clocks, to TIMING_OUT, which
# scripts/compare_view_timing.py compares.

# Slack in ps, or "none" where no path is timed
proc slack_of {port side} {
  set slack [get_property $port slack_$side]
  if {![string is double -strict $slack] || abs($slack) > 1e9} {
    return none
  }
  return [format "%.2f" $slack]
}

# Worst setup and hold slacks of the checks that an input reaches, over all
# ends and over the ends inside the design alone, whose checks a path to an
# output port can hide (the reset pins' in capture). A maximum delay without
# -to also ends at every pin where a constant stops the path, which no view
# can hold, so ends without a capturing clock are left out.
proc input_slacks {port} {
  set worst [dict create max none min none]
  set inside [dict create max none min none]
  foreach end [find_timing_paths -from $port -path_delay min_max -group_path_count 100000 \
                 -endpoint_path_count 1] {
    if {[$end target_clk] eq "NULL"} {
      continue
    }
    set side [$end min_max]
    set slack [sta::time_sta_ui [$end slack]]
    if {[dict get $worst $side] eq "none" || $slack < [dict get $worst $side]} {
      dict set worst $side $slack
    }
    if {![[$end pin] is_top_level_port]
        && ([dict get $inside $side] eq "none" || $slack < [dict get $inside $side])} {
      dict set inside $side $slack
    }
  }
  return [lmap slacks [list $worst $inside] {
    lmap side {max min} {
      expr {[dict get $slacks $side] eq "none" ? "none" : [format "%.2f" [dict get $slacks $side]]}
    }
  }]
}

# Group of a port: its bus, or its own name
proc group_of {name} {
  regsub {\[\d+\]$} $name "" group
  return $group
}

if {[catch {

  # ----------------------------------------------------------------------------
  # Design
  # ----------------------------------------------------------------------------

  foreach library $::env(TIMING_LIBS) {
    if {![file readable $library]} {
      error "no Liberty file $library"
    }
    read_liberty $library
  }
  foreach netlist $::env(TIMING_NETLISTS) {
    if {![file readable $netlist]} {
      error "no netlist $netlist"
    }
    read_verilog $netlist
  }
  link_design $::env(TIMING_DESIGN)

  set spef [expr {[info exists ::env(TIMING_SPEF)] ? $::env(TIMING_SPEF) : ""}]
  if {$spef ne ""} {
    read_spef $spef
  }

  # ----------------------------------------------------------------------------
  # Constraints
  # ----------------------------------------------------------------------------

  # The port delays count from the clock edge at the engine's clock pins on
  # both sides, because the wrapper holds no register from which the mean
  # arrival could be taken. The clock tree is therefore not marked as built.
  foreach sdc $::env(TIMING_SDC) {
    if {![file readable $sdc]} {
      error "no SDC file $sdc"
    }
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]

  # The kit's clock gate gives its rising clock arc without a condition and
  # its falling one under ENA + !ENA*SE. With the test enable held high, as
  # in shift, that condition holds and the timer disables the unconditioned
  # arc, so every register behind a gate loses its rising edge. The view's
  # writer and the silicon pass the clock, so a test enable held high is held
  # low here instead, which leaves both arcs with the enable unknown.
  set released 0
  foreach gate [get_cells -quiet -hierarchical * -filter "ref_name =~ ICGx*"] {
    foreach pin [get_pins -of_objects $gate] {
      if {[get_property $pin lib_pin_name] eq "SE" && [sta::pin_sim_logic_value $pin] eq "1"} {
        set_case_analysis 0 $pin
        incr released
      }
    }
  }
  puts "view_timing: test enable released at $released clock gates"

  # The slices' register files have a typical view only, as in the slice's
  # own constraints, which the engine's do not repeat
  set flat [expr {$::env(TIMING_SIDE) eq "flat"}]
  set register_files [get_lib_cells -quiet */fakeregfile_128x64]
  if {$flat && [llength $register_files]} {
    set_timing_derate -early -cell_delay 0.90 $register_files
    set_timing_derate -late  -cell_delay 1.10 $register_files
  }

  # The constraints set the port loads after the parasitics were read, and
  # the timer takes a later load only with the parasitics read again
  if {$spef ne ""} {
    read_spef $spef
  }

  # ----------------------------------------------------------------------------
  # Port slacks
  # ----------------------------------------------------------------------------

  # The case values and slacks are read from a timed design
  with_output_to_variable worst {report_worst_slack -max}
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set out [open $::env(TIMING_OUT) w]
  set count 0
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    # An input that reaches no pin, or is held by case analysis, ends at its
    # own port, where the timer reports a slack against no check
    set direction [get_property $port direction]
    set unloaded [expr {![llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]}]
    set held [expr {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}}]
    if {$direction eq "input" && ($unloaded || $held)} {
      puts $out "port $name $direction none none"
      puts $out "inside $name none none"
    } elseif {$direction eq "input"} {
      lassign [input_slacks $port] all inside
      puts $out "port $name $direction [join $all]"
      puts $out "inside $name [join $inside]"
    } else {
      puts $out [format "port %s %s %s %s" $name $direction [slack_of $port max] [slack_of $port min]]
    }
    incr count
  }

  # ----------------------------------------------------------------------------
  # Port paths across clocks
  # ----------------------------------------------------------------------------

  # The clock-to-clock exceptions bound a port path only where the port's
  # clock and the register's differ, so the flat side lists every such path
  # that an exception bounds. A path between clocks that the mode times as
  # synchronous, such as clk to ring_clk in shift, ends at a check that the
  # view holds against the other clock's pin, and is left out.
  if {$flat} {
    set groups {}
    foreach port [all_inputs] {
      set name [get_full_name $port]
      if {$name ni $clock_ports} {
        dict lappend groups [group_of $name] $port
      }
    }
    dict for {group ports} $groups {
      set crossing 0
      foreach path [find_timing_paths -from $ports -path_delay min_max -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set launch [get_property $path startpoint_clock]
        set capture [get_property $path endpoint_clock]
        if {$launch ni {"" NULL} && $capture ni {"" NULL} && [get_name $launch] ne [get_name $capture]
            && [$path is_path_delay]} {
          incr crossing
        }
      }
      puts $out "crossing from $group $crossing"
    }

    set groups {}
    foreach port [all_outputs] {
      dict lappend groups [group_of [get_full_name $port]] $port
    }
    dict for {group ports} $groups {
      set own {}
      foreach path [find_timing_paths -to $ports -path_delay min_max -group_path_count 100000 \
                      -endpoint_path_count 1] {
        set capture [get_property $path endpoint_clock]
        if {$capture ni {"" NULL}} {
          lappend own [get_name $capture]
        }
      }
      set crossing 0
      foreach clock [all_clocks] {
        if {[get_name $clock] in $own} {
          continue
        }
        foreach path [find_timing_paths -from $clock -to $ports -path_delay min_max \
                        -group_path_count 100000 -endpoint_path_count 1] {
          incr crossing [$path is_path_delay]
        }
      }
      puts $out "crossing to $group $crossing"
    }
  }
  close $out
  puts "view_timing: $count ports written to $::env(TIMING_OUT)"

} message]} {
  puts "view_timing: FAIL cannot run: $message"
  exit 1
}
