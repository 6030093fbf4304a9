# ------------------------------------------------------------------------------
# sdc_compare.sdc
# Constraints of the comparison fault's design
# ------------------------------------------------------------------------------

create_clock -name clk -period 1111 [get_ports clk]

set_input_delay -clock clk -max 500 [get_ports {a b}]
set_input_delay -clock clk -min 0   [get_ports {a b}]
set_output_delay -clock clk -max 500 [get_ports y]
set_output_delay -clock clk -min 0   [get_ports y]
