set kit $::env(KIT)
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram7_64x256 fakeram7_256x32} {
    read_lef $kit/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Supply straps would hide the cells
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
