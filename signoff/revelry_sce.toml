# Revelry-SCE release 1.7: release 1.6's 850 MHz speed grade (core_clk 850 MHz, cfg_clk 425 MHz) with four
# faults at the ports mended in the RTL, the RTL with the urgent exempt change (CONTROL[2]) beside the copy
# interval (CONTROL[7:4]) and the spare cells. The locked limits, the shared settings, the files
# of the flow's final layout, the bench goals of releases 1.2 and 1.4 and the committed hand-off views.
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

# SETUP AIM, POWER AND AREA GOALS (releases 1.5 and 1.6; specification, Setup aim and recovery)
# FIGURE setup_slack_ns: the worst setup slack at SS over every mode's register and port paths is at least
# the setup aim, 86 ps: two spare stages and 4 x 25 um of wire at release 1.4's measured delays
# (2 x 38.1 + 100 x 0.0948 = 85.7 ps, rounded up).
[[goal]]
figure = "setup_slack_ns"
min = 0.086

# Power in the workload at TT at most 67.5 mW at 850 MHz: the memories' 51.7 mW, release 1.5's standard cells
# and wires scaled with the clock (14.83 mW) and 5% for the grade's sizing and leakage (specification, Power,
# Vt and area). Cell area at most 12,000 um2 (release 1.5: 11,277).
[[goal]]
figure = "power_mw"
max = 67.5

[[goal]]
figure = "cell_area_um2"
max = 12000.0

# BENCH GOALS
# FIGURE exempt_urgent_wait_cycles: the active-destination wait at N = 15 with CONTROL[2] set (+test=exempt),
# measured at the ports from the write's acceptance on the host port to its transfer on the forward port, for a
# copy of 64 lines. The interface's bound for that port-measured wait (doc/interface.rst, Urgent exempt, Wait
# bounds with the bit set) is 5 + K + L x (K + 5) + R = 5 + 9 + 63 x 14 + 45 = 941 cycles, the 5 being the cycles
# from the acceptance to the first cycle of the urgent hint; with the bit clear the same wait is at least 2,016.
[[goal]]
figure = "bench_exempt_urgent_wait_cycles"
max = 941

# FIGURE copy_lines_interval_3_per_1000_cycles: copy_req transfers in the 1,000 cycles from a transfer, with
# CONTROL[7:4] = 3 under the sustained copy workload (the interval run). At most 50 / (N + 1) lines per 100
# cycles gives 125; the lower bound leaves room for host writes that exclude a candidate line.
[[goal]]
figure = "bench_copy_lines_interval_3_per_1000_cycles"
min = 120
max = 125

# With N = 0 and CONTROL[2] clear every figure of release 1.1's workload run is unchanged (releases 1.2 to 1.4
# kept them too).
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
