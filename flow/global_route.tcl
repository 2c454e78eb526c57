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

# ROUTING LAYERS (flow/setup.tcl, global_route_layers)
global_route_layers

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
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin {*}$global_route_setup_repair_options
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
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
report_corner_slack "global route"
write_guides $build/6_1_global.guide
save_stage 6_1_global

# OVERFLOW (flow/setup.tcl, count_overflow)
count_overflow $::env(REPORT_DIR)/6_route_congestion_repaired.rpt $::env(REPORT_DIR)/6_1_global_overflow.txt
