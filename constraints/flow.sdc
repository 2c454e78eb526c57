set core_period 1250
set cfg_divide 2
source constraints/clocks.sdc

# test_mode only bypasses the reset synchronizers for the tester, at the shift clock's 10 ns, so the flow
# times the functional reset paths
set_case_analysis 0 [get_ports test_mode]
source constraints/ports.sdc
source constraints/resets.sdc
