source flow/handoff.tcl

# TIMING MODEL OF ONE CORNER
# The final layout with its extraction and the func view constraints of this corner: the hand-off SDC
# without set_driving_cell, since the model would count the driver into every arc from an input.
set corner [handoff_corner]
load_final_layout $corner
set view_corner $corner
read_sdc $work/view_func.sdc
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
puts "handoff_model: wrote $views/${top}_$corner.lib"
