source flow/setup.tcl

# One routed stage in one mode, on the stage's extracted parasitics, at both corners
set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)
set out $::env(REPORT_DIR)/${stage}_$mode

read_db $build/$stage.odb
set_dont_use $dont_use_cells
source_parasitics
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $build/$stage.spef
}

set summary [open $out.summary w]
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 3 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 > ${out}_${corner}_setup.rpt
    report_checks -corner $corner -path_delay min -group_path_count 3 -endpoint_path_count 1 \
        -format full_clock_expanded -digits 1 > ${out}_${corner}_hold.rpt
    set scene [sta::find_scene $corner]
    puts $summary [format "%s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" $mode $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}

# Cells, their SLVT share and their area, taps and fillers aside
set cells 0
set slvt 0
set area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
puts $summary [format "%s cells %d slvt_pct %.2f cell_area_um2 %.0f" $mode $cells [expr {100.0 * $slvt / $cells}] $area]
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${out}_electrical.rpt
