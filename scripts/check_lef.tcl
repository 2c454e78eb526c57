# LEF ABSTRACT AGAINST THE FINAL LAYOUT
# Reads the abstract back (CHECK_LEF) beside the final DEF (CHECK_DEF) and compares them: the outline, every
# signal pin with its direction, layer, rectangle and side, the supply pins' shapes on M9, and the
# obstructions (the whole block on M1 to M7, every M8 shape of the grid covered, none on M9).
# Prints 'check_lef: PASS ...' or each fault and 'check_lef: FAIL ...', and exits 1 on a fault.
set kit $::env(KIT)
set top $::env(TOP)
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram7_64x256 fakeram7_256x32} {
    read_lef $kit/lef/$macro.lef
}
read_lef $::env(CHECK_LEF)
read_def $::env(CHECK_DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { format %.3f [expr {$value / double($::dbu)}] }
set faults {}
proc fault {text} {
    lappend ::faults $text
    if {[llength $::faults] <= 40} { puts "check_lef: $text" }
}

set master [$db findMaster $top]
if {$master eq "NULL"} {
    puts "check_lef: FAIL no macro $top in $::env(CHECK_LEF)"
    exit 1
}

# OUTLINE
# The macro's size is the die's, and the die starts at the origin.
set die [$block getDieArea]
set width [$die dx]
set height [$die dy]
if {[$die xMin] != 0 || [$die yMin] != 0} {
    fault "the die starts at ([um [$die xMin]], [um [$die yMin]]), not at the origin"
}
if {[$master getWidth] != $width || [$master getHeight] != $height} {
    fault "outline [um [$master getWidth]] x [um [$master getHeight]] against the die's [um $width] x [um $height]"
}
if {[$master getType] ne "BLOCK"} {
    fault "macro class [$master getType], not BLOCK"
}

# The edge a rectangle lies on; a pin must touch exactly one.
proc side {box} {
    global width height
    set sides {}
    if {[$box xMin] == 0} { lappend sides west }
    if {[$box xMax] == $width} { lappend sides east }
    if {[$box yMin] == 0} { lappend sides south }
    if {[$box yMax] == $height} { lappend sides north }
    return $sides
}
proc shape_text {layer box} {
    format "%s (%s %s) (%s %s)" $layer [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# SIGNAL PINS
# Each of the layout's pins is in the abstract, with the same direction and the same rectangles on the same
# layers, on one edge.
set layout_pins {}
set supply_pins {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] isSpecial]} {
        dict set supply_pins [$bterm getName] $bterm
    } else {
        dict set layout_pins [$bterm getName] $bterm
    }
}
set abstract_pins {}
foreach mterm [$master getMTerms] {
    dict set abstract_pins [$mterm getName] $mterm
}
set by_side {}
set by_layer {}
dict for {name bterm} $layout_pins {
    if {![dict exists $abstract_pins $name]} {
        fault "pin $name of the layout is missing"
        continue
    }
    set mterm [dict get $abstract_pins $name]
    if {[$mterm getIoType] ne [$bterm getIoType]} {
        fault "pin $name is [$mterm getIoType] in the abstract and [$bterm getIoType] in the layout"
    }
    if {[$mterm getSigType] ne "SIGNAL"} {
        fault "pin $name is [$mterm getSigType], not SIGNAL"
    }
    set layout_shapes {}
    set layout_sides {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend layout_shapes [shape_text [[$box getTechLayer] getName] $box]
            lappend layout_sides {*}[side $box]
        }
    }
    set abstract_shapes {}
    set abstract_sides {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend abstract_shapes [shape_text [[$box getTechLayer] getName] $box]
            lappend abstract_sides {*}[side $box]
        }
    }
    if {[lsort $layout_shapes] ne [lsort $abstract_shapes]} {
        fault "pin $name: abstract [lsort $abstract_shapes], layout [lsort $layout_shapes]"
    }
    set layout_sides [lsort -unique $layout_sides]
    set abstract_sides [lsort -unique $abstract_sides]
    if {[llength $abstract_sides] != 1} {
        fault "pin $name touches the edges {$abstract_sides} in the abstract, not one"
    } elseif {$abstract_sides ne $layout_sides} {
        fault "pin $name is on the $abstract_sides edge in the abstract and on {$layout_sides} in the layout"
    } else {
        dict incr by_side $abstract_sides
    }
    foreach shape $abstract_shapes { dict incr by_layer [lindex $shape 0] }
}
dict for {name mterm} $abstract_pins {
    if {![dict exists $layout_pins $name] && ![dict exists $supply_pins $name]} {
        fault "pin $name of the abstract is not in the layout"
    }
}

# SUPPLY PINS
# Each supply pin of the layout is in the abstract with its own M9 shapes and no other.
dict for {name bterm} $supply_pins {
    if {![dict exists $abstract_pins $name]} {
        fault "supply pin $name is missing"
        continue
    }
    set mterm [dict get $abstract_pins $name]
    set expected [expr {[[$bterm getNet] getSigType] eq "GROUND" ? "GROUND" : "POWER"}]
    if {[$mterm getSigType] ne $expected} {
        fault "supply pin $name is [$mterm getSigType], not $expected"
    }
    set layout_shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend layout_shapes [shape_text [[$box getTechLayer] getName] $box]
        }
    }
    set abstract_shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            if {$layer ne "M9"} {
                fault "supply pin $name has a shape on $layer"
            }
            lappend abstract_shapes [shape_text $layer $box]
        }
    }
    if {[llength $abstract_shapes] == 0} {
        fault "supply pin $name has no shape"
    }
    set layout_m9 [lsort [lsearch -all -inline -glob $layout_shapes "M9 *"]]
    if {[lsort [lsearch -all -inline -glob $abstract_shapes "M9 *"]] ne $layout_m9} {
        fault "supply pin $name: the abstract's M9 shapes differ from the layout's [llength $layout_m9]"
    }
    dict set supply_count $name [llength $abstract_shapes]
}

# OBSTRUCTIONS
# M1 to M7 blocked over the whole outline, every M8 shape of the grid under an obstruction, nothing on M9.
set obstructions {}
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] $box
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set whole 0
    if {[dict exists $obstructions $layer]} {
        foreach box [dict get $obstructions $layer] {
            if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
                set whole 1
            }
        }
    }
    if {!$whole} {
        fault "no obstruction covers the whole outline on $layer"
    }
}
if {[dict exists $obstructions M9]} {
    fault "[llength [dict get $obstructions M9]] obstructions on M9, where only the supply straps stand"
}
set m8_rects {}
if {[dict exists $obstructions M8]} {
    set m8_rects [lmap box [dict get $obstructions M8] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
}
# A shape is covered when nothing of it is left after taking away each obstruction that it meets.
proc covered {x0 y0 x1 y1} {
    set pieces [list [list $x0 $y0 $x1 $y1]]
    foreach rect $::m8_rects {
        lassign $rect a b c d
        set left {}
        foreach piece $pieces {
            lassign $piece p q r s
            if {$a >= $r || $c <= $p || $b >= $s || $d <= $q} {
                lappend left $piece
                continue
            }
            if {$p < $a} { lappend left [list $p $q $a $s] }
            if {$r > $c} { lappend left [list $c $q $r $s] }
            set u [expr {max($p, $a)}]
            set v [expr {min($r, $c)}]
            if {$q < $b} { lappend left [list $u $q $v $b] }
            if {$s > $d} { lappend left [list $u $d $v $s] }
        }
        set pieces $left
        if {![llength $pieces]} { return 1 }
    }
    return 0
}
set m8_shapes 0
set m8_open 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set shapes {}
            if {[$box isVia]} {
                foreach via_box [$box getViaBoxes] {
                    if {[[$via_box getTechLayer] getName] eq "M8"} {
                        lappend shapes [list [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]]
                    }
                }
            } elseif {[[$box getTechLayer] getName] eq "M8"} {
                lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            foreach shape $shapes {
                incr m8_shapes
                if {![covered {*}$shape]} {
                    incr m8_open
                    if {$m8_open <= 5} {
                        fault "M8 shape of [$net getName] at ([um [lindex $shape 0]] [um [lindex $shape 1]]) is under no obstruction"
                    }
                }
            }
        }
    }
}
if {$m8_open > 5} {
    fault "[expr {$m8_open - 5}] more M8 shapes under no obstruction"
}
if {$m8_shapes == 0} {
    fault "the layout has no M8 shape, so the M8 obstructions are untested"
}

# RESULT
set summary [format "%d signal pins (%s), layers (%s), supply shapes on M9 (%s), outline %s x %s um, %d M8 shapes covered" \
    [dict size $layout_pins] [join [lmap {k v} $by_side {list $k $v}] ", "] \
    [join [lmap {k v} [lsort -stride 2 $by_layer] {list $k $v}] ", "] \
    [join [lmap {k v} [expr {[info exists supply_count] ? $supply_count : {}}] {list $k $v}] ", "] \
    [um $width] [um $height] [expr {$m8_shapes - $m8_open}]]
if {[llength $faults]} {
    puts "check_lef: FAIL [llength $faults] faults in $::env(CHECK_LEF); $summary"
    exit 1
}
puts "check_lef: PASS $::env(CHECK_LEF) against $::env(CHECK_DEF): $summary"
