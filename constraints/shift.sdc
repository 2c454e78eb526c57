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

# RESETS IN TEST
# The synchronizers are bypassed, and the tester drives each reset port on its domain's shift clock, so the
# reset ports are timed as inputs here. The tester changes them in the middle of a shift cycle, never at an
# edge, which sets the earliest arrival.
set reset_earliest [expr {$core_period / 5}]
foreach {clock port} [list $core core_rst_n $cfg cfg_rst_n] {
    set_input_delay {*}$clock -max $test_budget [get_ports $port]
    set_input_delay {*}$clock -min $reset_earliest [get_ports $port]
}
