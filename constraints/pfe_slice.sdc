# ------------------------------------------------------------------------------
# pfe_slice.sdc
# Slice constraints shared by every mode
# ------------------------------------------------------------------------------

# Times in ps, loads in fF. The mode file sets ::pfe_mode to func, shift,
# capture or bist, or to flow for layout, where the test controls stay free.

# ------------------------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------------------------

# The core period and the budgets of the mesh-link ports, which follow it.
# A sign-off configuration gives them as its modes' variables, the flow and
# synthesis as environment variables; without either they are release 1.0's
# (Specification, section 7.4).
proc pfe_setting {name default} {
  if {[info exists ::$name]} {
    return [set ::$name]
  } elseif {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set ::pfe_period    [pfe_setting PFE_PERIOD_PS    1111]
set ::pfe_wb_out    [pfe_setting PFE_SLICE_WB_OUT 790]
set ::pfe_wb_in     [pfe_setting PFE_SLICE_WB_IN  760]
set ::pfe_ack_in    [pfe_setting PFE_SLICE_ACK_IN 710]

# ------------------------------------------------------------------------------
# Core clock
# ------------------------------------------------------------------------------

# Shift runs clk from its pin at 100 MHz
if {$::pfe_mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
} else {
  create_clock -name clk -period $::pfe_period [get_ports clk]
}

set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------

# test_mode is static in each mode: scan selects the reset pin over the synchronizer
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

# The register files have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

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

# Budgets count from the mean clock arrival at the slice registers
source /opt/signoff/sdc.tcl
set ::pfe_outside [at_mean_arrival clk]

proc port_budget {direction delay ports} {
  set_${direction}_delay {*}$::pfe_outside -max $delay $ports
  set_${direction}_delay {*}$::pfe_outside -min 0      $ports
}

# Broadcast and drain buses, registered at both ends
port_budget input  400 [get_ports {bc_valid bc_op* bc_addr* bc_len* bc_group*}]
port_budget output 400 [get_ports bc_credit]
port_budget output 400 [get_ports dr_*]

# Writeback link, which runs to the mesh stop past the top
port_budget output $::pfe_wb_out [get_ports {wb_valid wb_data*}]
port_budget input  $::pfe_wb_in  [get_ports wb_ready]

# Acknowledgment links
port_budget input  $::pfe_ack_in [get_ports ack_*]

# Memory BIST
port_budget input  400 [get_ports bist_start]
port_budget output 400 [get_ports {bist_done bist_fail*}]

# Scan
port_budget input  400 [get_ports scan_in*]
port_budget output 400 [get_ports scan_out*]
if {$::pfe_mode in {shift flow}} {
  port_budget input 400 [get_ports scan_en]
}

# Slice number, tied in the top
port_budget input  400 [get_ports slice_id*]

# ------------------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------------------

# Scan patterns that pulse rst_n do so at the 10 ns shift period, and
# test_mode then passes it straight to every reset pin and to the gated port
# valids. Shift times it as an input of clk, which covers recovery and
# removal at each of those pins. The budget is the engine's 2.0 ns with
# 0.5 ns for the top's wiring to the slice.
if {$::pfe_mode eq "shift"} {
  port_budget input 2500 [get_ports rst_n]
} elseif {$::pfe_mode eq "flow"} {
  # Layout repairs removal at the reset pins as shift times it, and bounds the wire as the functional mode does
  set_input_delay {*}$::pfe_outside -min 0 [get_ports rst_n]
  set_max_delay $::pfe_period -ignore_clock_latency -from [get_ports rst_n]
} else {
  # rst_n is released through the slice's own synchronizer, so only its wire
  # is bounded, by one core period
  set_max_delay $::pfe_period -ignore_clock_latency -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]
}
