set core_period 1176
set cfg_divide 2
source constraints/clocks.sdc

# CASE ANALYSIS
# Functional mode: no scan shift
set_case_analysis 0 [get_ports scan_en]

# Functional mode: the reset synchronizers are in use, not bypassed
set_case_analysis 0 [get_ports test_mode]

source constraints/ports.sdc
source constraints/resets.sdc
