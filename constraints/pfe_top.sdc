# ------------------------------------------------------------------------------
# pfe_top.sdc
# Engine top-level constraints shared by every mode
# ------------------------------------------------------------------------------

# Times in ps, loads in fF. The mode file sets ::pfe_mode to func, shift,
# capture or bist, or to flow for layout, where the test controls stay free.

# ------------------------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------------------------

# The core period and the core ports' budgets, which keep their share of it.
# A sign-off configuration gives them as its modes' variables, the flow and
# synthesis as environment variables; without either they are release 1.0's
# (Specification, section 7.3).
proc pfe_setting {name default} {
  if {[info exists ::$name]} {
    return [set ::$name]
  } elseif {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set ::pfe_period [pfe_setting PFE_PERIOD_PS 1111]
set ::pfe_cmd    [pfe_setting PFE_TOP_CMD   500]
set ::pfe_wb     [pfe_setting PFE_TOP_WB    610]
set ::pfe_ack    [pfe_setting PFE_TOP_ACK   555]
set ::pfe_rec    [pfe_setting PFE_TOP_REC   500]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Shift runs clk and ring_clk from their pins at 100 MHz
if {$::pfe_mode eq "shift"} {
  create_clock -name clk      -period 10000 [get_ports clk]
  create_clock -name ring_clk -period 10000 [get_ports ring_clk]
} else {
  create_clock -name clk      -period $::pfe_period [get_ports clk]
  create_clock -name ring_clk -period 5000  [get_ports ring_clk]
}
create_clock -name tck -period 20000 [get_ports tck]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------

# test_mode is static in each mode: scan selects the reset pins over the synchronizers
if {$::pfe_mode in {func bist}} {
  set_case_analysis 0 [get_ports test_mode]
} elseif {$::pfe_mode in {shift capture}} {
  set_case_analysis 1 [get_ports test_mode]
}

# scan_en is held by the tester: high only while shifting
if {$::pfe_mode in {func capture bist}} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$::pfe_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The fence-order table and the record buffer have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# ------------------------------------------------------------------------------
# Port drive and load
# ------------------------------------------------------------------------------

# Timing views are written without a driver, which would count into every arc
if {![info exists ::pfe_no_driver]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers of each clock
source /opt/signoff/sdc.tcl
set ::pfe_core [at_mean_arrival clk]
set ::pfe_ring [at_mean_arrival ring_clk]
set ::pfe_test [at_mean_arrival tck]

proc port_budget {clock direction delay ports args} {
  set_${direction}_delay {*}$clock {*}$args -max $delay $ports
  set_${direction}_delay {*}$clock {*}$args -min 0      $ports
}

# Command
port_budget $::pfe_core input  $::pfe_cmd [get_ports {cmd_valid cmd_data*}]
port_budget $::pfe_core output $::pfe_cmd [get_ports cmd_ready]

# Writeback links, whose mesh stop is far
port_budget $::pfe_core output $::pfe_wb [get_ports {wb_valid* wb_data*}]
port_budget $::pfe_core input  $::pfe_wb [get_ports wb_ready*]

# Acknowledgment links
port_budget $::pfe_core input  $::pfe_ack [get_ports {ack_valid* ack_data*}]

# Completion records
port_budget $::pfe_core output $::pfe_rec [get_ports {rec_valid rec_data* rec_addr*}]
port_budget $::pfe_core input  $::pfe_rec [get_ports rec_ready]

# Register ring
port_budget $::pfe_ring input  2000 [get_ports ring_in*]
port_budget $::pfe_ring output 2000 [get_ports ring_out*]

# TAP, whose tdo leaves on the falling edge and is sampled by the next device on the rising one
port_budget $::pfe_test input  5000 [get_ports {tms tdi}]
port_budget $::pfe_test output 5000 [get_ports tdo]

# Scan
port_budget $::pfe_core input  2000 [get_ports scan_in*]
port_budget $::pfe_core output 2000 [get_ports scan_out*]
if {$::pfe_mode in {shift flow}} {
  port_budget $::pfe_core input 2000 [get_ports scan_en]
}

# The chains shift only in the shift mode, at 10 ns, which times the scan
# ports against their 2.0 ns budgets. In the functional, capture and BIST
# modes scan_en is low, so each scan flop takes D and not SI, and the tester
# strobes no scan_out. The budgets cannot fit the core period there, so
# only the ports' hold stays timed, as it does in layout.
if {$::pfe_mode ne "shift"} {
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to   [get_ports scan_out*]
}

# Layout runs the clocks at their functional periods, but scan_en switches only in shift,
# at 10 ns: the whole core periods in 10 ns stand for that (nine at 1111 ps, ten at
# 1000 ps), and the shift mode times its paths to the ring
set ::pfe_shift_cycles [expr {int(10000 / $::pfe_period)}]
if {$::pfe_mode eq "flow"} {
  set_multicycle_path $::pfe_shift_cycles -setup -from [get_ports scan_en]
  set_multicycle_path [expr {$::pfe_shift_cycles - 1}] -hold -from [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en] -to [get_clocks ring_clk]
}

# ------------------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------------------

# In the shift and capture modes the synchronizers pass the reset pins straight through
# (Specification, section 6.3), so a reset pin reaches every reset pin of its domain, the slices'
# included, and the slices' gated port valids with no register between: 1.27 ns from rst_n to a
# slice register at SS on top-route-15. Patterns that pulse a reset do so at the 10 ns shift
# period, so the shift mode times each reset pin as a tester-driven input of the clock that it
# resets, which covers recovery and removal at every one of those pins. At-speed capture holds
# the reset pins high (Integration Notes, section 5), so it takes them as constants.
if {$::pfe_mode eq "shift"} {
  port_budget $::pfe_core input 2000 [get_ports rst_n]
  port_budget $::pfe_ring input 2000 [get_ports ring_rst_n]
  port_budget $::pfe_test input 2000 [get_ports por_n]
} elseif {$::pfe_mode eq "flow"} {
  # Layout repairs removal at the reset pins as shift times it, and bounds the wires as the functional mode does
  set_input_delay {*}$::pfe_core -min 0 [get_ports rst_n]
  set_input_delay {*}$::pfe_ring -min 0 [get_ports ring_rst_n]
  set_input_delay {*}$::pfe_test -min 0 [get_ports por_n]
  set_max_delay $::pfe_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n por_n}]
} else {
  # The resets are released through synchronizers in their own domains, so only their wires are
  # bounded, by one core period
  set_max_delay $::pfe_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n por_n}]
  set_false_path -hold -from [get_ports {rst_n ring_rst_n por_n}]
}
if {$::pfe_mode eq "capture"} {
  set_case_analysis 1 [get_ports {rst_n ring_rst_n por_n}]
}

# Layout leaves test_mode free, so ring_rst_n reaches ring_out through the ring synchronizer's
# bypass, and the 2 ns budget on ring_out leaves no room under the one-period bound. ring_out idles
# while ring_rst_n is held for many ring_clk cycles. The sign-off modes have no such path: test_mode
# is low in func and bist, capture holds the reset pins high, and shift runs at 10 ns.
if {$::pfe_mode eq "flow"} {
  set_false_path -setup -from [get_ports ring_rst_n] -to [get_ports ring_out*]
}

# ------------------------------------------------------------------------------
# Clock crossings
# ------------------------------------------------------------------------------

# Ring registers cross to the core through synchronizers and a held-data handshake.
# In shift the tester drives clk and ring_clk in step, and the chains cross
# between them through lockup latches, so those paths are timed as they stand.
if {$::pfe_mode ne "shift"} {
  # Ring to core, a synchronizer or held data: only the wire is bounded, by one core period
  set_max_delay $::pfe_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
  # Core to ring, the same crossing the other way
  set_max_delay $::pfe_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
}

if {$::pfe_mode in {func capture bist}} {
  # Ring to core, asynchronous outside shift, so no hold relation
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
  # Core to ring, asynchronous outside shift, so no hold relation
  set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
}

# Shift times the crossings' hold with both clocks rising together. Layout
# holds them to that with a minimum delay of zero, because the functional
# periods of the two clocks have no common edge in reach of the timer.
if {$::pfe_mode eq "flow"} {
  # Ring to core, held to the shift mode's hold
  set_min_delay 0 -from [get_clocks ring_clk] -to [get_clocks clk]
  # Core to ring, held to the shift mode's hold
  set_min_delay 0 -from [get_clocks clk] -to [get_clocks ring_clk]
}

# The TAP starts BIST and reads its status through synchronizers; one core period bounds the wire
set_max_delay $::pfe_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# Core to TAP, the status through its synchronizers
set_max_delay $::pfe_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# TAP to core, asynchronous in every mode, so no hold relation
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# Core to TAP, asynchronous in every mode, so no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
