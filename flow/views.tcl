# FILLERS
# Plain fillers only: decap cells placed after routing can break spacing to the routed wires. The taps stay
# where they are, the one-site filler closes every gap, and each gap takes the threshold voltage of its
# neighbours' implant.
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

proc fill_rows {} {
    global filler_cells
    set block [ord::get_db_block]
    filler_placement $filler_cells
    global_connect
    check_placement

    # Every row must be full: at each row height the cells cover exactly the rows' width.
    set row_width [dict create]
    foreach row [$block getRows] {
        dict incr row_width [[$row getBBox] yMin] [[$row getBBox] dx]
    }
    set cell_width [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        dict incr cell_width [[$inst getBBox] yMin] [[$inst getBBox] dx]
    }
    set short_rows 0
    dict for {y width} $row_width {
        if {![dict exists $cell_width $y] || [dict get $cell_width $y] != $width} {
            incr short_rows
        }
    }
    if {$short_rows} {
        error "fill: $short_rows rows are not full"
    }
}

# Netlist without taps and fillers, which have no function
proc write_netlist {path} {
    global filler_cells
    write_verilog -remove_cells [list TAPCELL_ASAP7_75t_L {*}$filler_cells] $path
}

# GDS
# KLayout merges the kit's cell layouts with the platform's layer map, each cell kept as an instance. The
# memories have no layout in the kit and stay black boxes.
proc stream_gds {def gds} {
    global kit top macros
    set lef_files [lmap name [list asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a {*}$macros] {
        file normalize $kit/lef/$name.lef
    }]
    set gds_files [lmap name {asap7sc7p5t_28_L_220121a asap7sc7p5t_28_SL_220121a} {
        file normalize $kit/gds/$name.gds
    }]
    exec klayout -zz -r flow/stream.py -rd layout_def=$def -rd layout_gds=$gds -rd top=$top \
        -rd technology=[file normalize $kit/KLayout/asap7.lyt] -rd lef_files=$lef_files \
        -rd gds_files=$gds_files -rd allow_empty=fakeram.* >@ stdout 2>@ stderr
}
