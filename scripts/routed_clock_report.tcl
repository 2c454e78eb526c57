source flow/setup.tcl

# Clock insertion and skew of the final layout, on its extracted parasitics, at the corners that
# REPORT_CORNERS names; make runs one session a corner, so that no clock's latency mixes two corners.
set stage $::env(REPORT_STAGE)
read_db $build/$stage.odb
source_parasitics
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $build/$stage.spef
}

source scripts/clock_tree_report.tcl
if {$clock_tree_failures} {
    puts "routed clock tree: $clock_tree_failures failures"
    exit 1
}
