# Database of the make check-model-period case: the netlist linked on the kit's LEF, unplaced, as the
# hand-off steps read a final database (mk/views.mk). Inputs: KIT, CASE_DIR, CASE_DB.
set kit $::env(KIT)
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram7_64x256 fakeram7_256x32} {
    read_lef $kit/lef/$macro.lef
}
read_verilog $::env(CASE_DIR)/model_period_case.v
link_design model_period_case
write_db $::env(CASE_DB)
