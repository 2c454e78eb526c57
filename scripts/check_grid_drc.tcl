# THE ROUTER'S CHECK OF THE POWER GRID ALONE
# The floorplan database with its memories, taps, endcaps and grid; the cells, not yet placed there, are taken
# out of this session's copy, and there are no signal wires. The detailed router checks the design against the
# deck's rules without routing (detailed_route -check_only) and writes every marker to GRID_DRC_REPORT. The
# check fails on any marker that names VDD or VSS; the Open markers of signal nets at the memories' pins
# (nothing is routed) are counted and left. With GRID_DRC_FAULT set, a VDD patch is drawn across a VSS mesh
# strap on M8 (the southernmost, found by query, between two M9 straps) and a stack's V8 via is copied 60 nm
# beside itself, so that the check can be seen to fail.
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
    # The short: the southernmost VSS mesh strap on M8 (then the westernmost), found by query, and in the first
    # gap between two M9 straps over it a VDD patch 0.4 um long and half the strap's width, on its centre line
    set m8 [[ord::get_db_tech] findLayer M8]
    set m9 [[ord::get_db_tech] findLayer M9]
    set strap ""
    foreach vss_swire [[$block findNet VSS] getSWires] {
        foreach sbox [$vss_swire getWires] {
            if {[$sbox isVia] || [$sbox getTechLayer] ne $m8 || [$sbox getWireShapeType] ne "STRIPE" || [$sbox getDX] <= [$sbox getDY]} continue
            if {$strap eq "" || [$sbox yMin] < [$strap yMin] || ([$sbox yMin] == [$strap yMin] && [$sbox xMin] < [$strap xMin])} {
                set strap $sbox
            }
        }
    }
    if {$strap eq ""} { error "check_grid_drc: no VSS strap on M8 for the fault" }
    set m9_spans {}
    foreach net_name {VDD VSS} {
        foreach m9_swire [[$block findNet $net_name] getSWires] {
            foreach sbox [$m9_swire getWires] {
                if {[$sbox isVia] || [$sbox getTechLayer] ne $m9} continue
                if {[$sbox xMax] > [$strap xMin] && [$sbox xMin] < [$strap xMax]} { lappend m9_spans [list [$sbox xMin] [$sbox xMax]] }
            }
        }
    }
    set half [expr {round(0.2 * [$block getDbUnitsPerMicron])}]
    set patch ""
    set spans [lsort -integer -index 0 $m9_spans]
    for {set index 1} {$index < [llength $spans]} {incr index} {
        set west [lindex $spans [expr {$index - 1}] 1]
        set east [lindex $spans $index 0]
        if {$east - $west < 4 * $half} continue    ;# the patch and 0.2 um either side
        set x [expr {($west + $east) / 2}]
        set y [expr {([$strap yMin] + [$strap yMax]) / 2}]
        set height [expr {[$strap getDY] / 4}]
        set patch [list [expr {$x - $half}] [expr {$y - $height}] [expr {$x + $half}] [expr {$y + $height}]]
        break
    }
    if {$patch eq ""} { error "check_grid_drc: no gap between M9 straps over the VSS strap for the fault" }
    set swire [lindex [[$block findNet VDD] getSWires] 0]
    odb::dbSBox_create $swire $m8 {*}$patch STRIPE
    set dbu [$block getDbUnitsPerMicron]
    puts [format "check_grid_drc: VDD patch (%.3f, %.3f) to (%.3f, %.3f) um on the VSS M8 strap at y %.3f to %.3f um" \
        {*}[lmap value $patch { expr {$value / double($dbu)} }] [expr {[$strap yMin] / double($dbu)}] [expr {[$strap yMax] / double($dbu)}]]
    foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        set via [$sbox getBlockVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M8" || [[$via getViaParams] getNumCutRows] > 1} continue
        lassign [$sbox getViaXY] x y
        odb::dbSBox_create $swire $via [expr {$x + round(0.06 * $dbu)}] $y STRIPE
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
