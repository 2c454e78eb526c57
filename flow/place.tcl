source flow/setup.tcl
source flow/settings.tcl
load_design 3_scan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

set_routing_layers -signal $signal_layers -clock $clock_layers

# FIRST PLACEMENT
global_placement -density $place_density

# SPARE CELLS, held in place from here on, their flops stitched with the others
source flow/spares.tcl

# SCAN CHAINS
source flow/scan_stitch.tcl

# A buffer at every port that switches
buffer_ports

# TIMING-DRIVEN PLACEMENT
global_placement -density $place_density -timing_driven -incremental
estimate_parasitics -placement

# The row channels' density limits have shaped the global placement; they go before legalization, which
# would count the taps under them as misplaced.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}

# Buffer trees for high-fanout nets, scan_en among them, and slew and load limits
repair_design
detailed_placement
improve_placement

# Setup repair. The repair changes only the cells of failing paths (-few_cells; settings.tcl, REPAIR): without
# it, it resized about 25,000 cells here, 15,000 of them to SLVT. The hold repair proper waits for the clock
# tree, but this call of repair_timing -setup also pads the hold misses that it finds on ideal clocks: 97
# buffers on 53 ends in the first 1.6 build, led by the memories' data inputs, which ask 50 ps of hold. A
# -hold_margin of -1000 ps or -skip_last_gasp did not stop it (both tried on that build's scan database, each
# with the same 97 buffers), so they stay, and the tree stage's hold repair starts from them.
repair_timing -setup -skip_pin_swap {*}$setup_repair_options
detailed_placement
check_placement

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(REPORT_DIR)/4_place_setup.rpt
report_worst_slack -max > $::env(REPORT_DIR)/4_place_wns.rpt
report_tns >> $::env(REPORT_DIR)/4_place_wns.rpt
report_design_area > $::env(REPORT_DIR)/4_place_area.rpt

save_stage 4_place
