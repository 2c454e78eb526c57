# Layout picture from a DEF, drawn headless: openroad picture.tcl with KIT, PICTURE_DEF and PICTURE_PNG set
set kit $::env(KIT)
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram7_64x256 fakeram7_256x32} {
    read_lef $kit/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Layers/*" visible false
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 0.25 $::env(PICTURE_PNG)
