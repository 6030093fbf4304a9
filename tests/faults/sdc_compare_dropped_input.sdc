# ------------------------------------------------------------------------------
# sdc_compare_dropped_input.sdc
# The comparison fault's constraints without b's input delay
# ------------------------------------------------------------------------------

# As the timer writes sdc_compare.sdc, with both input delays of port b left
# out

current_design sdc_compare
create_clock -name clk -period 1111.0000 [get_ports {clk}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {a}]
set_input_delay 500.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {a}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {y}]
set_output_delay 500.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {y}]
