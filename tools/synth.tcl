set kit      $::env(KIT)
set out      $::env(SYNTH_DIR)
set top      $::env(TOP)
set sdc      $::env(FLOW_SDC)
set rtl      $::env(RTL_FILES)
set threads  $::env(THREADS)

set_thread_count $threads

# LIBRARIES
# Slow corner, LVT first so that flops and buffers are LVT; memories last, since the first file sets the units.
set lib_dir $kit/lib/NLDM
foreach group {INVBUF_LVT_SS_nldm_220122.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz AO_LVT_SS_nldm_211120.lib.gz
               OA_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_$group
}
foreach memory $::env(MACROS) {
    read_liberty $lib_dir/$memory.lib
}

# Weak cells, scan flops and other gates are barred from mapping. DFFHQx4 and DFFLQx4 drive Q, which no scan
# flop has, and falling-edge flops have no place in the design.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* ICGx1_* ICGx3_* ICGx4_* ICGx5_* ICGx6_* ICGx8_*}

# CLOCK GATES
# Every group of registers that shares a load condition gets an ICGx2 in place of its hold multiplexers; the
# condition includes the synchronous reset, so a gated register still resets. The scan step ties each gate's
# test enable to scan_en.
set_clock_gating -cells ICGx2_ASAP7_75t_L

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$rtl
link_design $top
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages
write_netlist $out/$top.v
report_cell_usage > $out/cell_usage.rpt
report_design_area > $out/area.rpt
report_checks -path_count 5 > $out/timing.rpt
write_cell_counts -netlist $out/$top.v -top $top $out/cell_counts.rpt
