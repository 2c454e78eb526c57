set ports_of_edge {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] isSpecial]} continue
    set name [$bterm getName]
    set edge ""
    foreach {pattern group_edge} $edge_of_group {
        if {[string match $pattern $name]} {
            set edge $group_edge
            break
        }
    }
    if {$edge eq ""} {
        error "pins: port $name belongs to no group"
    }
    dict lappend ports_of_edge $edge $name
}

# EDGES CLOSED BY MACROS
set excluded {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {max(0, [um [$box xMin]] - $halo)}]
    set x1 [expr {min($core_width, [um [$box xMax]] + $halo)}]
    set y0 [expr {max(0, [um [$box yMin]] - $halo)}]
    set y1 [expr {min($core_height, [um [$box yMax]] + $halo)}]
    if {$y1 >= $core_height} { lappend excluded -exclude [format "top:%.3f-%.3f" $x0 $x1] }
    if {$y0 <= 0} { lappend excluded -exclude [format "bottom:%.3f-%.3f" $x0 $x1] }
    if {$x1 >= $core_width} { lappend excluded -exclude [format "right:%.3f-%.3f" $y0 $y1] }
    if {$x0 <= 0} { lappend excluded -exclude [format "left:%.3f-%.3f" $y0 $y1] }
}

# EDGE RAILS' VIA STACKS
# The rails of the top and bottom rows lie on the die's edge, and the straps join them by stacks through M5
# and M7, so no pin may stand over a strap there.
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            set x0 [expr {[um [$box xMin]] - 0.3}]
            set x1 [expr {[um [$box xMax]] + 0.3}]
            lappend excluded -exclude [format "top:%.3f-%.3f" $x0 $x1] -exclude [format "bottom:%.3f-%.3f" $x0 $x1]
        }
    }
}

# REGIONS
# The host port enters at the west edge no higher than the lowest bank row, beside the west strip, so that
# requests run east to the copy table and the forward port through the south band instead of across the
# memories.
set table_top [um [[[$block findInst [lindex $table end]] getBBox] yMax]]
set region_of_edge [list \
    west_low  [format "left:0-%.3f" [expr {$banks_south + $count_height}]] \
    east_low  [format "right:0-%.3f" [expr {$table_south - $halo}]] \
    east_high [format "right:%.3f-%.3f" [expr {$table_top + $halo}] $core_height] \
    north     top:* \
    south     bottom:* \
    corner    [format "bottom:0-%.3f" $clock_corner]]
dict for {edge names} $ports_of_edge {
    set_io_pin_constraint -pin_names $names -region [dict get $region_of_edge $edge]
}

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 0.5 {*}$excluded
