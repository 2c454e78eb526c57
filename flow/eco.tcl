source flow/setup.tcl
source flow/settings.tcl
source flow/views.tcl
read_db $build/7_finish.odb
set_dont_use $dont_use_cells
source_parasitics
set block [ord::get_db_block]

# Port budgets follow the built tree; both corners stay loaded, so hold repair at FF keeps setup at SS.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
set_global_routing_layer_adjustment M5-M7 0.10

# EXTRACTED PARASITICS
# The finished layout's extraction, written after its database so that the router's patches were kept
foreach corner {slow fast} {
    read_spef -corner $corner $build/7_finish.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# CELLS BEFORE THE ECO
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# REPAIR
# Fillers leave the rows first, so that new and resized cells find room; slew and load, then setup, then
# hold at both corners. Repair reads slew on its own wire estimates, which came out up to 13% under the
# extraction on the nets that it left over the limit, so it aims a fifth under the limit.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 20
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin

# On extracted wires the flow's hold at FF came within 1.2 ps of sign-off's, so the ECO keeps 5 ps over hold
# rather than the flow's margin for estimated wires, which padded thousands of ends that already met.
set eco_hold_margin 5
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
check_placement

# NETS TO ROUTE AGAIN
# Every net on a cell that is new, resized or moved loses its wires, so that the router builds them afresh
# from the new guides.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/8_eco_congestion.rpt

# DETAILED ROUTE AND FILLERS
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -output_drc $::env(REPORT_DIR)/8_eco_drc.rpt
fill_rows
save_stage 8_eco

# FINAL VIEWS
# The database and DEF are written ahead of extraction, which drops the router's patches.
file mkdir $build/final
write_def $build/final/$top.def
write_netlist $build/final/$top.v
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/8_eco.spef
file copy -force $build/8_eco.spef $build/final/$top.spef

stream_gds $build/final/$top.def $build/final/$top.gds
