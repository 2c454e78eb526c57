source flow/setup.tcl
source flow/settings.tcl
read_db $build/6_2_recover.odb
set_dont_use $dont_use_cells
source_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $build/6_2_recover.guide

# Only a global route that fits goes on to detailed routing
set summary [open $::env(REPORT_DIR)/6_2_recover_overflow.txt]
regexp {(\d+) tracks over} [read $summary] -> over
close $summary
if {$over > $global_route_overflow_limit} {
    error "detailed route: the global route is $over tracks over the adjusted capacity, limit $global_route_overflow_limit"
}

# DETAILED ROUTE
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -output_drc $::env(REPORT_DIR)/6_route_drc.rpt
check_antennas
save_stage 6_route
