# Revelry-SCE release 1.3: the block built from the RTL with the copy interval (CONTROL[7:4]), spare cells and
# the release 1.3 power grid. The locked limits, the shared settings, the files of the flow's final layout,
# the bench goals of release 1.2 and the committed hand-off views.
include = ["signoff/revelry_sce.limits.toml", "signoff/revelry_sce.common.toml"]
design = "design.json"

[files]
synth = "build/flow/1_synth/revelry_sce.v"
def = "build/flow/final/revelry_sce.def"
gds = "build/flow/final/revelry_sce.gds"

# HAND-OFF VIEWS
# The LEF, the timing models and the stand-alone constraints committed for integration equal those that
# 'make views' writes from the final layout ('make update-views' copies them).
[[rebuilt]]
committed = "views/revelry_sce.lef"
built = "build/views/revelry_sce.lef"

[[rebuilt]]
committed = "views/revelry_sce_*.lib"
built = "build/views/revelry_sce_*.lib"

[[rebuilt]]
committed = "views/revelry_sce_*.sdc"
built = "build/views/revelry_sce_*.sdc"

# BENCH GOALS
# FIGURE copy_lines_interval_3_per_1000_cycles: copy_req transfers in the 1,000 cycles from a transfer, with
# CONTROL[7:4] = 3 under the sustained copy workload (the interval run). At most 50 / (N + 1) lines per 100
# cycles gives 125; the lower bound leaves room for host writes that exclude a candidate line.
[[goal]]
figure = "bench_copy_lines_interval_3_per_1000_cycles"
min = 120
max = 125

# With N = 0 every figure of release 1.1's workload run is unchanged (release 1.2 kept them too).
[[goal]]
figure = "bench_host_ops_per_100_cycles"
min = 80
max = 80

[[goal]]
figure = "bench_update_ops_per_100_cycles"
min = 99
max = 99

[[goal]]
figure = "bench_forward_latency_cycles"
min = 6
max = 6

[[goal]]
figure = "bench_copy_lines_per_100_cycles"
min = 49
max = 49

[[goal]]
figure = "bench_same_line_update_ops_per_100_cycles"
min = 60
max = 60
