# Bad input for scripts/hold_skew_report.tcl (make hold-skew-faults): the flow's constraints with every hold
# check at a register's data pin cut, so that the padded ends have no hold path to read
source constraints/flow.sdc
set_false_path -hold -to [all_registers -data_pins]
