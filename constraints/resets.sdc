# ASYNCHRONOUS RESETS
# The reset ports assert at the synchronizers' clear pins at any time, and in test mode reach the logic and the
# ready outputs directly; one core_clk period bounds these wires, because release is retimed on the clock.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_rst_n cfg_rst_n}]

# Release meets the synchronizers' first stage at any time, so hold from the reset ports is not checked.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
