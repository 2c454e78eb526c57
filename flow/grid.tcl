# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 along the rows; upright straps on M9, joined to the rails by via stacks. The cut pitch
# keeps the stacked V6 to V8 cuts at the deck's spacing.
set strap_width 1.6
set strap_pitch 10.8
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]
set stack_cut_pitch 0.114
# A stack under a strap is as wide as the strap unless its columns are bounded, and its M5 and M7 landing pads
# then break the deck's maximum widths (480 and 640 nm). Four columns give pads of 366 nm on M5 and 374 nm on
# M7; five would make the M5 pad 480 nm, an even multiple of its minimum width. Each stack narrows to a single
# V5 cut in any case.
set stack_columns 4

define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -spacing $strap_spacing -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $stack_cut_pitch -max_columns $stack_columns

# MACRO GRID
# Every memory stands upright (R0 or MY), with horizontal M4 supply pins that the M9 straps cross; stacks join
# them. The floorplan check fails on a memory in any other orientation.
define_pdn_grid -name memories -voltage_domains CORE -macro -orient {R0 MY} -halo $halo -default
add_pdn_connect -grid memories -layers {M4 M9} -cut_pitch $stack_cut_pitch -max_columns $stack_columns

pdngen
