# CLOCKS
# The mode file sets core_period (ps) and cfg_divide before sourcing this file.
set_units -time ps -capacitance fF

create_clock -name core_clk -period $core_period [get_ports core_clk]

# cfg_clk is divided from core_clk by the controller's clock generator, outside the block, and enters on its own
# port with its rising edges on the rising edges of core_clk; it is declared as a clock of core_clk so that every
# crossing between the domains is timed as a synchronous path.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by $cfg_divide [get_ports cfg_clk]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so their derate is doubled.
set memories [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories
