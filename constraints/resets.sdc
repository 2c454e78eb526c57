# ASYNCHRONOUS RESETS
# The reset ports assert at the synchronizers' clear pins at any time, and in test mode reach the logic and
# the ready outputs directly; release is retimed on each reset's own clock, so one period of that clock bounds
# these wires. core_rst_n is released on core_clk and gates the core_clk outputs: one core_clk period.
# cfg_rst_n is released on cfg_clk and gates only cfg_clk outputs (the AXI4-Lite ready outputs of
# sce_reset_sync u_cfg_reset), which the neighbour samples on cfg_clk: one cfg_clk period, core_period times
# cfg_divide. The bounds are from the ports alone, with clock latency ignored, as an assertion has no
# launching clock.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency [expr {$core_period * $cfg_divide}] -from [get_ports cfg_rst_n]

# Release meets the synchronizers' first stage at any time, so hold from the reset ports is not checked.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
