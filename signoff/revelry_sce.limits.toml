# Revelry-SCE sign-off limits: the specification's targets for the one level, revelry_sce.
# Setup is judged at SS (0.63 V, 100 C) and hold at SS and FF, the kit's corners, with 5% OCV.
kind = "block"
kit = "asap7"

# Ceiling for the size check: twice the planned 50,000 placed cells, since synthesis settings alone
# move the count by half. The planned size itself is tracked in the specification, not here.
cells = 100000

[limits]
# Static IR drop, each rail.
ir_drop_pct = 3.0

[routing]
# Signals and clocks on M1 to M7; the power mesh on M8 and M9.
top_layer = "M7"
top_supply_layer = "M9"

[power]
# Memory power for the IR analysis. The specification's estimates at 800 MHz are 1.8 mW for each count-line
# SRAM, 2.5 mW for each copy-table SRAM and 1.0 mW for the free-list SRAM, scaled with the clock to 1.91, 2.66
# and 1.06 mW at 850 MHz. The power check adds macro_mw to what the memory's own timing model already draws,
# which at 850 MHz is 2.415 mW for each of the three models (2.69 pJ of clock-pin energy a cycle and 0.129 mW
# of leakage). So only the copy-table SRAM needs an addition, of 0.25 mW, to reach its estimate; the
# count-line and free-list SRAMs are counted above theirs by the models alone.
macro_mw.fakeram7_64x256 = 0.25

# Clocks. core_clk is the DDR5-6800 controller's 1:4 clock, 850 MHz; cfg_clk is core_clk divided by two,
# synchronous to it. Scan shift runs at 100 MHz on both.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# Port budgets: the time the outside takes of the period, counted from the mean clock arrival at
# the block's registers. They are the neighbours' delays, so they stay in ns when the clock is faster.
# Each group's ports carry its prefix.
[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "fwd_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "copy_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "meta_*"
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]

[[timing.port]]
name = "upd_*"
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]

[[timing.port]]
name = "remap_*"
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]

# Throughput and latency, printed by the bench's workload run with both request ports offered one
# operation every cycle on pages spread over the banks, all count lines resident.
# FIGURE host_ops_per_100_cycles: host requests accepted per 100 cycles.
[[goal]]
figure = "bench_host_ops_per_100_cycles"
min = 75

# FIGURE update_ops_per_100_cycles: count updates accepted per 100 cycles.
[[goal]]
figure = "bench_update_ops_per_100_cycles"
min = 75

# FIGURE forward_latency_cycles: the longest time, in core_clk cycles, from a host request's
# acceptance to its transfer on the forward port, over requests that met no bank conflict, miss
# or back-pressure.
[[goal]]
figure = "bench_forward_latency_cycles"
max = 6

# Outline, fixed at RTL freeze: the 1.5:1 rectangle that 53% starting utilization gave, 281.50 x 187.65 um
# (die and core alike), 52,823.5 um2.
[[goal]]
figure = "die_area_um2"
min = 52800
max = 52825

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.49
max = 1.51
