# Release 1.2: the copy interval ECO on release 1.1's final routed database (mk/eco.mk). The same locked limits
# and shared settings as release 1.1; the patched RTL and bench; the ECO'd layout; what must stay as it was;
# and the ECO's own goals.
include = ["signoff/revelry_sce.limits.toml", "signoff/revelry_sce.common.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/1_synth/revelry_sce.v"
def = "build/eco/final/revelry_sce.def"
gds = "build/eco/final/revelry_sce.gds"

# ECO GOALS
# FIGURE copy_lines_interval_3_per_1000_cycles: copy_req transfers in the 1,000 cycles from a transfer, with
# CONTROL[7:4] = 3 under the sustained copy workload (the interval run). At most 50 / (N + 1) lines per 100
# cycles gives 125; the lower bound leaves room for host writes that exclude a candidate line.
[[goal]]
figure = "bench_copy_lines_interval_3_per_1000_cycles"
min = 120
max = 125

# With N = 0 every figure of release 1.1's workload run is unchanged.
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
