set core_period 1176
set cfg_divide 2
source constraints/clocks.sdc

# test_mode only bypasses the reset synchronizers for the tester, at the shift clock's 10 ns, so the flow
# times the functional reset paths
set_case_analysis 0 [get_ports test_mode]
source constraints/ports.sdc
source constraints/resets.sdc

# CROSSINGS
# The integration notes let cfg_clk reach its pin up to 20 ps early or late against core_clk. Late takes those
# 20 ps from the hold of every path from core_clk to cfg_clk, early from every path from cfg_clk to core_clk.
# The flow repairs hold between the two clocks, in both directions, with the allowance on top of the 10 ps hold
# uncertainty of clocks.sdc: 30 ps. An uncertainty between two clocks takes the place of the capturing clock's
# own for those paths only; setup keeps the 40 ps of clocks.sdc. The mode files (func.sdc, shift.sdc), which
# sign-off and the hand-off views read, keep the 10 ps, so the views report the true slack, and 'make
# check-crossings' holds each crossing's hold at FF there to at least the 20 ps.
set crossing_allowance 20
set crossing_hold_uncertainty [expr {10 + $crossing_allowance}]
set_clock_uncertainty -hold $crossing_hold_uncertainty -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold $crossing_hold_uncertainty -from [get_clocks cfg_clk] -to [get_clocks core_clk]
