source flow/setup.tcl
source flow/settings.tcl
source flow/views.tcl
read_db $build/6_route.odb
set_dont_use $dont_use_cells
source_parasitics

fill_rows
save_stage 7_finish
write_netlist $build/7_finish.v
stream_gds $build/7_finish.def $build/7_finish.gds

# EXTRACTION
# After the database and the DEF are written, since extraction drops the router's patches
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/7_finish.spef
