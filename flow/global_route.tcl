source flow/setup.tcl
source flow/settings.tcl
read_db $build/5_cts.odb
set_dont_use $dont_use_cells
source_parasitics
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Port budgets follow the built tree, and every corner stays loaded, so repair sees setup at SS and hold at
# SS and FF together.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# ROUTING LAYERS
# Signals and clocks stay on M2 to M7; M8 and M9 carry only the power mesh.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# Pins sit on M1 to M4, so M5 to M7 keep a smaller reserve for pin access. Over the memories these are the
# only layers, and traffic from the west strip to the count banks crosses the first column of memories on
# M6 alone; with the stock reserve on every layer that column overflowed by 2,400 tracks on M6.
set_global_routing_layer_adjustment M5-M7 0.10

# GLOBAL ROUTE
global_route -congestion_iterations 100 \
    -congestion_report_file $::env(REPORT_DIR)/6_route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR ON GLOBAL ROUTES
# Slew and load first, then setup, then hold at both corners; the routes follow each change.
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/6_route_congestion_incremental.rpt

# The repair's buffers in the copy-table channel are routed incrementally, with only the nets around them
# rerouted: there the first route fitted and the incremental one did not (runs/routing_closure.rst). The
# design is routed again whole, as the first route was, so that every net may move to make room.
global_route -congestion_iterations 100 \
    -congestion_report_file $::env(REPORT_DIR)/6_route_congestion_repaired.rpt
estimate_parasitics -global_routing

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $::env(REPORT_DIR)/6_1_global_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $::env(REPORT_DIR)/6_1_global_hold.rpt
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "global route: %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
write_guides $build/6_1_global.guide
save_stage 6_1_global

# OVERFLOW
# Detailed routing starts only from a global route that fits: every gcell edge within the adjusted capacity.
set report [open $::env(REPORT_DIR)/6_route_congestion_repaired.rpt]
set over 0
foreach line [split [read $report] \n] {
    if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage] && $usage > $capacity} {
        incr over [expr {$usage - $capacity}]
    }
}
close $report
puts "global route: $over tracks over the adjusted capacity"
set summary [open $::env(REPORT_DIR)/6_1_global_overflow.txt w]
puts $summary "global route: $over tracks over the adjusted capacity"
close $summary
