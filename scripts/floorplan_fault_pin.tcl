# A FLOORPLAN FAULT: ONE MEMORY SUPPLY PIN WITHOUT ITS STACKS
# Reads a layout (CHECK_DEF), finds by query the first memory (by name) and its lowest VSS pin shape on M4 that
# a V4 via of VSS joins, takes out every part of the VSS stacks on that pin (vias from V4 up and the fill
# shapes that join their pads, all centred on the pin), and writes the copy to FAULT_DEF. The floorplan check
# (scripts/check_floorplan.tcl) must then fail on that pin. Prints the pin, what was taken out and the words
# that the check's failure line must begin with; exits 1 if no such pin is found or nothing was taken out.
# Usage (make check-floorplan-faults): KIT=... CHECK_DEF=in.def FAULT_DEF=out.def openroad -exit scripts/floorplan_fault_pin.tcl
set kit $::env(KIT)
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram7_64x256 fakeram7_256x32} {
    read_lef $kit/lef/$macro.lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet VSS]

proc bottom_layer {sbox} {
    set via [$sbox getBlockVia]
    if {$via eq "NULL"} { set via [$sbox getTechVia] }
    return [[$via getBottomLayer] getName]
}
proc centre {sbox} {
    list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
}

# The net's V4 vias, by centre
set v4 {}
foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
        if {[$sbox isVia] && [bottom_layer $sbox] eq "M4"} { lappend v4 [centre $sbox] }
    }
}
set memories [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]]
set found {}
foreach inst $memories {
    set box [$inst getBBox]
    set shapes {}
    foreach mpin [[[$inst getMaster] findMTerm VSS] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[[$shape getTechLayer] getName] ne "M4"} continue
            if {[$inst getOrient] eq "MY"} {
                set x0 [expr {[$box xMax] - [$shape xMax]}]
                set x1 [expr {[$box xMax] - [$shape xMin]}]
            } else {
                set x0 [expr {[$box xMin] + [$shape xMin]}]
                set x1 [expr {[$box xMin] + [$shape xMax]}]
            }
            lappend shapes [list $x0 [expr {[$box yMin] + [$shape yMin]}] $x1 [expr {[$box yMin] + [$shape yMax]}]]
        }
    }
    foreach pin [lsort -integer -index 1 $shapes] {
        lassign $pin x0 y0 x1 y1
        set points [lmap point $v4 {
            lassign $point x y
            expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 ? $point : [continue]}
        }]
        if {[llength $points]} {
            set found [list $inst $pin $points]
            break
        }
    }
    if {[llength $found]} break
}
if {![llength $found]} {
    puts "floorplan_fault_pin: no memory VSS pin on M4 with a V4 via of VSS"
    exit 1
}
lassign $found inst pin points
# Every via and fill shape of the net centred on one of the pin's stacks
set removed [dict create]
foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
        if {!([$sbox isVia] || [$sbox getWireShapeType] eq "DRCFILL")} continue
        if {[centre $sbox] ni $points} continue
        dict incr removed [expr {[$sbox isVia] ? "V[string range [bottom_layer $sbox] 1 end]" : "fill"}]
        odb::dbSBox_destroy $sbox
    }
}
if {![dict size $removed]} {
    puts "floorplan_fault_pin: nothing taken out"
    exit 1
}
lassign $pin x0 y0 x1 y1
puts [format "floorplan_fault_pin: memory %s, VSS pin at y %.3f um (x %.3f to %.3f): %d stacks taken out (%s)" \
    [$inst getName] [expr {($y0 + $y1) / 2.0 / $dbu}] [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
    [llength $points] $removed]
# The words that the floorplan check's failure on this pin begins with
puts [format "floorplan_fault_pin: expect memory %s: VSS pin at y %.3f um" [$inst getName] [expr {($y0 + $y1) / 2.0 / $dbu}]]
write_def $::env(FAULT_DEF)
