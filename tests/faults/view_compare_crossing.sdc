# ------------------------------------------------------------------------------
# view_compare_crossing.sdc
# Comparison fault's design with its inputs on other clocks
# ------------------------------------------------------------------------------

create_clock -name clk -period 1111 [get_ports clk]

# Sources of the two inputs
create_clock -name source_a -period 1111
create_clock -name source_b -period 1111

set_input_delay -clock source_a -max 500 [get_ports a]
set_input_delay -clock source_a -min 0   [get_ports a]
set_input_delay -clock source_b -max 500 [get_ports b]
set_input_delay -clock source_b -min 0   [get_ports b]
set_output_delay -clock clk -max 500 [get_ports y]
set_output_delay -clock clk -min 0   [get_ports y]

# Port a crosses under a bound that leaves out clock latency, which no view
# can hold. Port b is timed as synchronous to clk.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks source_a] -to [get_clocks clk]
