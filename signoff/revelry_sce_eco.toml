# Release 1.4: urgent exempt (CONTROL[2]), a metal-only ECO on release 1.3's spare cells (mk/eco.mk,
# eco/urgent_exempt.tcl). The same locked limits and shared settings as release 1.3; the patched RTL and bench
# (eco/design.json, make eco-src); the ECO'd layout; what must stay as release 1.3's masks have it; and the
# ECO's own goals.
include = ["signoff/revelry_sce.limits.toml", "signoff/revelry_sce.common.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/1_synth/revelry_sce.v"
def = "build/eco/final/revelry_sce.def"
gds = "build/eco/final/revelry_sce.gds"

# WHAT STAYS AS RELEASE 1.3 BUILT IT
# The start is release 1.3's final layout, which make rebuilds from the frozen files at the release's thread
# counts (build/flow; make eco-start-check holds it equal to release 1.3's). The change is made in the metal and
# via layers alone: the same cells in the same places, fill too (base_layers), the ports, pin shapes and order,
# the outline and the clock tree (its cells, places and sinks; the two used spare flops were sinks of it from
# the start). The layers that stay as they are: the supply mesh's M8 and M9 and the vias between them (V8);
# the signal router works on M2 to M7 only. The supply nets' shapes on the lower layers, where the grid's
# stacks share the signal layers, are held to the start by make eco-check-supply.
[frozen]
start = "build/flow/final/revelry_sce.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V8"]

# SIZE OF THE CHANGE
# No cell is added, removed, moved or resized: the change uses spare cells alone.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Nets rerouted: the ECO's own estimate is the nets whose pins change, which eco/urgent_exempt.tcl lists as it
# routes them: 15 new nets (the register's load term and next state, the core copy's D and its two hold
# stages, the window, the spent term's inverse, and two on each N line), 14 existing nets that gain or lose a
# pin (the four N lines, urgent_held's QN, the spent decode, write_data[2], the write enable and its inverse,
# the reset terms of both sides, the read select, bit 2's read term and the net that its inverter reads), the
# two used flops' QN nets, and the 7 tie nets of the four groups whose spares are used: 38 in all. The
# detailed router may also move a few neighbours while it connects them (none did on the ECO's trial runs);
# the bound allows a quarter more.
[[goal]]
figure = "nets_rerouted"
max = 48

# BENCH GOALS
# FIGURE exempt_urgent_wait_cycles: the active-destination wait at N = 15 with CONTROL[2] set (+test=exempt),
# measured at the ports from the write's acceptance on the host port to its transfer on the forward port, for a
# copy of 64 lines. The interface's bound for that port-measured wait (doc/interface.rst, Urgent exempt, Wait
# bounds with the bit set) is 5 + K + L x (K + 5) + R = 5 + 9 + 63 x 14 + 45 = 941 cycles, the 5 being the cycles
# from the acceptance to the first cycle of the urgent hint; with the bit clear the same wait is at least 2,016.
[[goal]]
figure = "bench_exempt_urgent_wait_cycles"
max = 941

# With CONTROL[2] clear every figure of release 1.3 is unchanged.
[[goal]]
figure = "bench_copy_lines_interval_3_per_1000_cycles"
min = 120
max = 125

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

# HAND-OFF VIEWS OF RELEASE 1.4
# The LEF, the timing models and the stand-alone constraints of the ECO'd layout, committed under views/1.4/,
# equal those that 'make eco-views' writes ('make update-eco-views' copies them).
[[rebuilt]]
committed = "views/1.4/revelry_sce.lef"
built = "build/eco/views/revelry_sce.lef"

[[rebuilt]]
committed = "views/1.4/revelry_sce_*.lib"
built = "build/eco/views/revelry_sce_*.lib"

[[rebuilt]]
committed = "views/1.4/revelry_sce_*.sdc"
built = "build/eco/views/revelry_sce_*.sdc"
