# THE ROUTER'S CHECK OF THE POWER GRID ALONE
# The floorplan database with its memories, taps, endcaps and grid; the cells, not yet placed there, are taken
# out of this session's copy, and there are no signal wires. The detailed router checks the design against the
# deck's rules without routing (detailed_route -check_only) and writes every marker to GRID_DRC_REPORT. The
# check fails on any marker that names VDD or VSS; the Open markers of signal nets at the memories' pins
# (nothing is routed) are counted and left. With GRID_DRC_FAULT set, a VDD patch is drawn across a VSS mesh
# strap on M8 and a stack's V8 via is copied 60 nm beside itself, so that the check can be seen to fail.
source flow/setup.tcl
source flow/settings.tcl
read_db $build/2_floorplan.odb
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
if {[info exists ::env(GRID_DRC_FAULT)]} {
    set swire [lindex [[$block findNet VDD] getSWires] 0]
    odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M8] 10000 1000 10400 1200 STRIPE
    foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        set via [$sbox getBlockVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M8" || [[$via getViaParams] getNumCutRows] > 1} continue
        lassign [$sbox getViaXY] x y
        odb::dbSBox_create $swire $via [expr {$x + 60}] $y STRIPE
        break
    }
    puts "check_grid_drc: faults drawn"
}
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -check_only -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -output_drc $::env(GRID_DRC_REPORT) -verbose 0

set report [open $::env(GRID_DRC_REPORT)]
set grid_markers [dict create]
set other 0
set type ""
while {[gets $report line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} continue
    if {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
        if {[regexp {net:(VDD|VSS)\y} $sources]} {
            dict incr grid_markers $type
        } else {
            incr other
        }
    }
}
close $report
set count [tcl::mathop::+ 0 {*}[dict values $grid_markers]]
puts "check_grid_drc: $removed unplaced cells taken out; $count markers on VDD or VSS\
    ([expr {$count ? $grid_markers : "none"}]), $other on other nets"
exit [expr {$count > 0}]
