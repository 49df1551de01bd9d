# Own test input for check-port-hold: both port paths miss hold by tens of ps, as paths from the
# top's inputs did in its first ECO round (top-porthold-1).
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -hold 60 [get_clocks clk]
set_input_delay -clock clk -min 0 [get_ports d]
set_input_delay -clock clk -max 100 [get_ports d]
set_output_delay -clock clk -min -40 [get_ports q]
set_output_delay -clock clk -max 100 [get_ports q]
