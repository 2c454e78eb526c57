# Constraints of the make check-model-period case, in the form of the block's func view constraints
# (a clock with setup and hold uncertainty, the block's 5% derates, port delays). Times in ps.
set_units -time ps -capacitance fF
create_clock -name clk -period 1000.000 [get_ports {clk}]
set_clock_uncertainty -setup 40.000 clk
set_clock_uncertainty -hold 10.000 clk
set_propagated_clock [get_clocks {clk}]
set_timing_derate -early 0.950
set_timing_derate -late 1.050
set_input_delay -clock clk 300.000 [get_ports {d_in}]
set_output_delay -clock clk 300.000 [get_ports {q_out}]
set_load 2.000 [get_ports {q_out}]
