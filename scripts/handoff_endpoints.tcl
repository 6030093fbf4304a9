# ------------------------------------------------------------------------------
# handoff_endpoints.tcl
# Constrained endpoints and input arrivals under one SDC
# ------------------------------------------------------------------------------

# Run in sta with the ENDPOINTS_* variables that the Makefile sets. Writes
# one line a warning, a checked endpoint and an input arrival to
# ENDPOINTS_OUT, which scripts/check_handoff_sdc.py compares. The project's
# constraints take the port budgets' reference pin from the propagated clocks,
# so with ENDPOINTS_PROJECT set they are read as the sign-off reads them, with
# the clock tree marked as built.

if {[catch {

  foreach library $::env(ENDPOINTS_LIBS) {
    read_liberty $library
  }
  read_verilog $::env(ENDPOINTS_NETLIST)
  link_design $::env(ENDPOINTS_LEVEL)

  set spef $::env(ENDPOINTS_SPEF)
  if {$spef ne ""} {
    read_spef $spef
  }

  # ----------------------------------------------------------------------------
  # Constraints
  # ----------------------------------------------------------------------------

  if {![file readable $::env(ENDPOINTS_SDC)]} {
    error "no SDC file $::env(ENDPOINTS_SDC)"
  }
  if {$::env(ENDPOINTS_PROJECT)} {
    set ::clock_tree_built 1
  }
  sta::redirect_string_begin
  set status [catch {read_sdc $::env(ENDPOINTS_SDC)} message]
  set text [sta::redirect_string_end]
  if {$status} {
    error "read_sdc: $message"
  }
  set warnings [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}]

  # The port loads come after the parasitics, and the timer takes a later
  # load only with the parasitics read again
  if {$spef ne ""} {
    read_spef $spef
  }

  set out [open $::env(ENDPOINTS_OUT) w]
  foreach warning $warnings {
    puts $out "warning $warning"
  }

  # ----------------------------------------------------------------------------
  # Endpoints by check type
  # ----------------------------------------------------------------------------

  set ends [find_timing_paths -path_delay min_max -group_path_count 10000000 \
              -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach end $ends {
    set type [string map {" " _} [$end check_role]]
    if {[$end is_path_delay]} {
      set type "[$end min_max]_delay:$type"
    }
    set clock [$end target_clk]
    set clock [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
    puts $out [format "end %s %s %s %.3f" $type $clock [get_full_name [$end pin]] \
      [sta::time_sta_ui [$end slack]]]
  }

  # ----------------------------------------------------------------------------
  # Input arrivals
  # ----------------------------------------------------------------------------

  # An input delay shows as an arrival at the port whose tag names the input
  foreach port [all_inputs] {
    set pin [sta::get_port_pin $port]
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        foreach side {min max} {
          set paths [$vertex path_iterator $edge $side]
          while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ \S+ \S+ (\S+) .* input } [$path tag] -> clock]} {
              puts $out [format "input %s_%s %s %s %.3f" $edge $side $clock [get_full_name $port] \
                [sta::time_sta_ui [$path arrival]]]
            }
          }
          $paths finish
        }
      }
    }
  }
  close $out

} message]} {
  puts "handoff_endpoints: FAIL cannot run: $message"
  exit 1
}
