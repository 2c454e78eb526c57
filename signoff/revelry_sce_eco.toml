# Release 1.2: the copy interval ECO on release 1.1's final routed database (mk/eco.mk). The same locked limits
# and shared settings as release 1.1; the patched RTL and bench; the ECO'd layout; what must stay as it was;
# and the ECO's own goals.
include = ["signoff/revelry_sce.limits.toml", "signoff/revelry_sce.common.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/1_synth/revelry_sce.v"
def = "build/eco/final/revelry_sce.def"
gds = "build/eco/final/revelry_sce.gds"

# WHAT STAYS AS RELEASE 1.1 BUILT IT
# The start is release 1.1's final layout, which make rebuilds from the frozen files (build/flow). The ECO adds
# cells and wires; ports, pin shapes and order, outline, the placement of every start cell and the clock tree
# (its cells, their places and its sinks) stay. The one exception: the clock tree gains the 13 new flops as
# sinks, each on the ungated leaf of the register it sits beside (CONTROL[7:4] beside copy pause on cfg_clk,
# the bridge's copy_interval beside its copy pause, since_transfer beside the candidate register).
[frozen]
start = "build/flow/final/revelry_sce.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.cfg_copy_interval*", "u_cfg_bridge.copy_interval*", "u_copy_seq.since_transfer*"]
reason = "the 13 flops of the copy interval are new sinks of the clock tree, on existing ungated leaves; no clock cell is added, removed or moved"

# SIZE OF THE CHANGE
# The ECO's own estimate: 72 hand-written cells (13 flops, 59 gates: the register field and its read-back, the
# bridge, the count, the compare, the issue enable and the hold) and up to 18 repair buffers (slew buffers on
# the new nets that cross to the copy port and back, hold buffers on the four new cfg_clk-to-core_clk crossings,
# repaired with the 20 ps that the integration notes allow cfg_clk to lead, and on the new scan links), 90 in
# all. The bound leaves a third over that for the router's and the repair's variation. No start cell may be
# removed or resized: the script holds every start cell's size and place.
[[goal]]
figure = "cells_added"
max = 120

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# BENCH GOALS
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

# HAND-OFF VIEWS OF RELEASE 1.2
# The LEF, the timing models and the stand-alone constraints of the ECO'd layout, committed under views/1.2/,
# equal those that 'make eco-views' writes ('make update-eco-views' copies them).
[[rebuilt]]
committed = "views/1.2/revelry_sce.lef"
built = "build/eco/views/revelry_sce.lef"

[[rebuilt]]
committed = "views/1.2/revelry_sce_*.lib"
built = "build/eco/views/revelry_sce_*.lib"

[[rebuilt]]
committed = "views/1.2/revelry_sce_*.sdc"
built = "build/eco/views/revelry_sce_*.sdc"
