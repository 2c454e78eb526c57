# Scan shift at 100 MHz: the tester drives both clock ports at the same rate.
set core_period 10000
set cfg_divide 1
source constraints/clocks.sdc

# CASE ANALYSIS
# Shift mode: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# Shift mode: the reset synchronizers are bypassed, so the reset ports hold the logic directly
set_case_analysis 1 [get_ports test_mode]

source constraints/ports.sdc
source constraints/resets.sdc
