source flow/settings.tcl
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
proc um {value} { expr {$value / double($::dbu)} }
set failures {}
proc fail {text} { lappend ::failures $text }

# OUTLINE AND UTILIZATION
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$core dx]]
set height [um [$core dy]]
foreach {what box} [list die $die core $core] {
    if {abs([um [$box dx]] - $die_width) > 1e-6 || abs([um [$box dy]] - $die_height) > 1e-6 ||
        [$box xMin] != 0 || [$box yMin] != 0} {
        fail [format "%s outline %.3f x %.3f um is not the fixed %.3f x %.3f um" $what \
            [um [$box dx]] [um [$box dy]] $die_width $die_height]
    }
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set placed_utilization [expr {($cell_area + $macro_area) / ($width * $height)}]
if {$placed_utilization < $utilization - 0.01 || $placed_utilization > $utilization + 0.12} {
    fail [format "utilization %.1f%% outside %.0f%% to %.0f%%" [expr {100 * $placed_utilization}] \
        [expr {100 * $utilization - 1}] [expr {100 * $utilization + 12}]]
}

# MACROS: ORIENTATION, CHANNELS AND KEEP-OUTS
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict lappend memories [[$inst getMaster] getName] $inst
    }
}
foreach {master count} {fakeram_256x64 16 fakeram7_64x256 4 fakeram7_256x32 1} {
    if {![dict exists $memories $master] || [llength [dict get $memories $master]] != $count} {
        fail "expected $count instances of $master"
        dict set memories $master {}
    }
}
if {[dict exists $memories fakeram_256x128]} {
    fail "a 256x128 memory is placed"
}

# Pins face the channel: the west macro of a pair is MY (pins east), the east one R0 (pins west)
proc check_pair {west east channel what} {
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
        fail "$what [$west getName] [$west getOrient] and [$east getName] [$east getOrient] do not face each other"
    }
    set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    if {abs($gap - $channel) > 0.1} {
        fail [format "%s channel between %s and %s is %.2f um, not %.1f" $what [$west getName] [$east getName] $gap $channel]
    }
}
set banks {}
foreach inst [dict get $memories fakeram_256x64] {
    dict lappend banks [join [lrange [split [$inst getName] .] 0 end-2] .] $inst
}
dict for {bank pair} $banks {
    set pair [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $pair]
    check_pair {*}$pair $bank_channel "count bank $bank"
}
set table [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $memories fakeram7_64x256]]
if {[llength $table] == 4} {
    check_pair [lindex $table 0] [lindex $table 3] $table_channel "copy table"
    check_pair [lindex $table 1] [lindex $table 2] $table_channel "copy table"
}
foreach inst [dict get $memories fakeram7_256x32] {
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0"} {
        fail "free-list macro [$inst getName] does not stand upright"
    }
}

# Keep-outs: the halo round every macro; on a side of a memory whose halo the grid narrows (narrowed_memories)
# and where an M9 strap lies within the halo or covers its edge, the narrowed halo's least width instead
# (flow/grid.tcl, MEMORY HALOS). The straps are read from the layout.
set m9_straps {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9"} continue
            lappend m9_straps [list [$sbox xMin] [$sbox xMax]]
        }
    }
}
# The M9 straps over x0 to x1, west to east, each as {xMin xMax}
proc straps_within {x0 x1} {
    set found {}
    foreach strap [lsort -integer -index 0 -unique $::m9_straps] {
        lassign $strap s0 s1
        if {$s0 < $x1 && $s1 > $x0} { lappend found $strap }
    }
    return $found
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
proc site_floor {x} { expr {[$::core xMin] + (($x - [$::core xMin]) / $::site_width) * $::site_width} }
proc site_ceil {x} { expr {[$::core xMin] + (($x - [$::core xMin] + $::site_width - 1) / $::site_width) * $::site_width} }
set keepouts {}
set narrowed_sides 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set margin [expr {round($halo * $dbu)}]
    set west $margin
    set east $margin
    set narrow 0
    foreach pattern $narrowed_memories {
        if {[string match $pattern [$inst getName]]} { set narrow 1 }
    }
    if {$narrow} {
        # as flow/grid.tcl narrows: rows reach over the strap nearest the memory to the first site edge past it
        set least [expr {round($min_narrowed_halo * $dbu)}]
        set straps [straps_within [site_floor [expr {[$box xMin] - $margin}]] [$box xMin]]
        if {[llength $straps]} {
            set edge [site_floor [lindex $straps end 1]]
            if {$edge <= [lindex $straps end 1]} { set edge [expr {$edge + $site_width}] }
            if {[$box xMin] - $edge >= $least} { set west [expr {[$box xMin] - $edge}]; incr narrowed_sides }
        }
        set straps [straps_within [$box xMax] [site_ceil [expr {[$box xMax] + $margin}]]]
        if {[llength $straps]} {
            set edge [site_floor [expr {[lindex $straps 0 0] - 1}]]
            if {$edge - [$box xMax] >= $least} { set east [expr {$edge - [$box xMax]}]; incr narrowed_sides }
        }
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro [$inst getName] leaves the core"
    }
    lappend keepouts [list [expr {[$box xMin] - $west}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $east}] [expr {[$box yMax] + $margin}] [$inst getName]]
}
if {![llength $m9_straps]} { fail "no M9 strap in the layout" }
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1 name
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            incr intruders
            if {$intruders <= 5} { fail "cell [$inst getName] lies in the keep-out of $name" }
        }
    }
}

# PIN SIDES
set banks_south [tcl::mathfunc::min {*}[lmap inst [dict get $memories fakeram_256x64] {[$inst getBBox] yMin}]]
set count_height [um [[[lindex [dict get $memories fakeram_256x64] 0] getBBox] getDY]]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in {VDD VSS}} continue
    set edge ""
    foreach {pattern group_edge} $edge_of_group {
        if {[string match $pattern $name]} {
            set edge $group_edge
            break
        }
    }
    set box [$bterm getBBox]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    switch $edge {
        west_low { set ok [expr {[$box xMin] == [$die xMin] && ([$box yMin] + [$box yMax]) / 2 <= $banks_south + round($count_height * $dbu)}] }
        east_low - east_high { set ok [expr {[$box xMax] == [$die xMax]}] }
        north { set ok [expr {[$box yMax] == [$die yMax]}] }
        south { set ok [expr {[$box yMin] == [$die yMin]}] }
        corner { set ok [expr {[$box yMin] == [$die yMin] && [um [$box xMax]] <= $clock_corner}] }
        default { set ok 0 }
    }
    if {!$ok} {
        fail "port $name is not on its edge ($edge)"
    }
    if {$layer ni [concat $pin_layers_horizontal $pin_layers_vertical]} {
        fail "port $name is on $layer"
    }
}

# SCAN CHAINS
# Each chain runs from scan_in[i] through SI and QN of its flops to scan_out[i], on one clock.
proc clock_port {iterm} {
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set next ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set inst [$candidate getInst]
                set next [$inst findITerm CLK]
                if {$next eq "NULL"} { set next [$inst findITerm A] }
            }
        }
        if {$next eq "" || $next eq "NULL"} { return "" }
        set iterm $next
    }
}
# Buffers and inverter pairs that repair put on the scan paths are passed through; the scan input must see
# the flop's own polarity.
proc scan_successor {net} {
    set nets [list [list $net 0]]
    set seen {}
    while {[llength $nets]} {
        lassign [lindex $nets 0] net inverted
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName],$inverted]} continue
        dict set seen [$net getName],$inverted 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI" && !$inverted} { return [list flop $inst] }
            if {[regexp {^(BUF|HB)} $master]} { lappend nets [list [[$inst findITerm Y] getNet] $inverted] }
            if {[regexp {^(INV|CKINV)} $master]} { lappend nets [list [[$inst findITerm Y] getNet] [expr {!$inverted}]] }
        }
        if {!$inverted} {
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
            }
        }
    }
    return {}
}
set in_chain {}
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set domain [expr {$chain < 15 ? "core_clk" : "cfg_clk"}]
    set length 0
    while 1 {
        lassign [scan_successor $net] kind next
        if {$kind ne "flop"} break
        if {[dict exists $in_chain [$next getName]]} {
            fail "chain $chain meets [$next getName] a second time"
            break
        }
        dict set in_chain [$next getName] $chain
        if {[clock_port [$next findITerm CLK]] ne $domain} {
            fail "chain $chain holds [$next getName], which is not on $domain"
        }
        incr length
        set net [[$next findITerm QN] getNet]
    }
    if {$kind ne "port" || $next ne "scan_out\[$chain\]"} {
        fail "chain $chain does not end at scan_out\[$chain\]"
    }
    lappend lengths $length
}
set core_lengths [lrange $lengths 0 14]
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    fail "core_clk chains are not balanced: $core_lengths"
}
set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan_flops
        if {![dict exists $in_chain [$inst getName]]} { fail "scan flop [$inst getName] is in no chain" }
    } elseif {[string match DFFHQN* $master] || [string match DFFHQx* $master]} {
        dict incr plain_flops $master
    }
}
set kept_out [expr {[info exists plain_flops] ? [tcl::mathop::+ {*}[dict values $plain_flops]] : 0}]
if {$kept_out != 4} {
    fail "$kept_out plain flops outside the chains, expected the 4 synchronizer stages"
}

# POWER GRID OVER THE MEMORIES
# A stack on a memory's M4 pin is full when it has V4, V5, V6 and V7 cuts of its net at one point and a V8
# cut there or under it (the V8 array of its own net's M8 strap, on which a stack under that strap ends), with
# V4 in four columns (flow/grid.tcl). Every stack over a memory must be full, and every memory is crossed by
# full stacks of each net in at least one column (G5 of the design review); a memory flush with the north or
# south edge of the core (closer than its halo) is fed from one end of its straps only, so it needs two such
# columns of each net (G2).
proc via_of {sbox} {
    set via [$sbox getBlockVia]
    if {$via eq "NULL"} { set via [$sbox getTechVia] }
    return $via
}
proc cut_count {via} {
    set cuts 0
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} { incr cuts }
    }
    return $cuts
}
set memory_stack_columns 4
set grid_vias [dict create]
foreach net_name {VDD VSS} {
    set vias {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set via [via_of $sbox]
            lappend vias [list [[$via getBottomLayer] getName] [expr {([$sbox xMin] + [$sbox xMax]) / 2}] \
                [expr {([$sbox yMin] + [$sbox yMax]) / 2}] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] \
                [cut_count $via]]
        }
    }
    dict set grid_vias $net_name $vias
}
set memory_stacks 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set edge_gap [expr {round($halo * $dbu)}]
    set flush [expr {[$core yMax] - [$box yMax] < $edge_gap || [$box yMin] - [$core yMin] < $edge_gap}]
    foreach net_name {VDD VSS} {
        # The cut layers at each point over the memory, and the V8 arrays there
        set points [dict create]
        set arrays {}
        set narrow [dict create]
        foreach via [dict get $grid_vias $net_name] {
            lassign $via bottom x y x0 y0 x1 y1 cuts
            if {$bottom ni {M4 M5 M6 M7 M8}} continue
            # A V8 array (more cuts than a stack's) may stand partly beyond the memory's edge
            if {$bottom eq "M8" && $cuts > $memory_stack_columns} {
                if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
                    lappend arrays [list $x0 $y0 $x1 $y1]
                }
                continue
            }
            if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
            dict set points [list $x $y] $bottom 1
            if {$bottom eq "M4" && $cuts < $memory_stack_columns} { dict set narrow [list $x $y] $cuts }
        }
        set full_columns [dict create]
        set partial 0
        dict for {point layers} $points {
            lassign $point x y
            if {![dict exists $layers M4]} {
                if {[dict exists $layers M8] && [dict size $layers] == 1} continue
                set lacking [lmap layer {M4 M5 M6 M7} { if {[dict exists $layers $layer]} continue; string map {M V} $layer }]
            } else {
                set lacking [lmap layer {M5 M6 M7} { if {[dict exists $layers $layer]} continue; string map {M V} $layer }]
                if {![dict exists $layers M8]} {
                    set under 0
                    foreach array $arrays {
                        lassign $array x0 y0 x1 y1
                        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set under 1 }
                    }
                    if {!$under} { lappend lacking V8 }
                }
            }
            if {[dict exists $narrow $point]} { lappend lacking "[expr {$memory_stack_columns - [dict get $narrow $point]}] V4 columns" }
            incr memory_stacks
            if {[llength $lacking]} {
                incr partial
                if {$partial <= 3} {
                    fail [format "memory %s: %s stack at (%.3f, %.3f) um lacks %s" [$inst getName] $net_name \
                        [um $x] [um $y] [join $lacking {, }]]
                }
            } else {
                dict set full_columns $x 1
            }
        }
        if {$partial > 3} {
            fail "memory [$inst getName]: $partial $net_name stacks not full in all"
        }
        set needed [expr {$flush ? 2 : 1}]
        if {[dict size $full_columns] < $needed} {
            fail [format "memory %s%s is crossed by %d full %s stacks, needs %d" [$inst getName] \
                [expr {$flush ? " (flush with an edge)" : ""}] [dict size $full_columns] $net_name $needed]
        }
    }
}

# EVERY MEMORY SUPPLY PIN ON ITS GRID
# The specification (Power grid, stacks) gives each memory M4 supply pin its stacks as follows. A column is a
# crossing of one of the net's M9 straps with the memory that overlaps the pins by a four-column stack (a
# strap that overlaps them by less gets no stack). A pin that is not under its own net's M8 strap has a stack
# to M9 in every column of its net; a pin under its own net's M8 strap has a stack to that strap in every
# column of its net but the one nearest the memory's pin side (west at R0, east at MY), which is left to the
# signal wires only where the net has another column over the memory. So what must hold per pin: its stacks
# are V4 cuts of its own net over the pin, one in each of those columns, and a pin never has none: every
# column lacking on a pin is reported, and a pin joined by no V4 of its net at all fails as such. The columns
# of a memory are the x of its net's four-column V4 vias over it. That a V4 carries on up to M8 or M9 is the
# test above (full stacks) and below (vias that join nothing).
set pin_failures 0
set pins_checked 0
set pins_bare 0
proc pin_fail {text} {
    incr ::pin_failures
    if {$::pin_failures <= 5} { fail $text }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set pin_edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    foreach net_name {VDD VSS} {
        # The net's V4 vias over the memory, and its columns
        set v4 {}
        set columns [dict create]
        foreach via [dict get $grid_vias $net_name] {
            lassign $via bottom x y x0 y0 x1 y1 cuts
            if {$bottom ne "M4" || $x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
            lappend v4 [list $x $y]
            if {$cuts >= $memory_stack_columns} { dict set columns $x 1 }
        }
        set columns [lsort -integer [dict keys $columns]]
        set pin_side ""
        if {[llength $columns] > 1} {
            set pin_side [lindex [lsort -real -index 1 [lmap x $columns { list $x [expr {abs($x - $pin_edge)}] }]] 0 0]
        }
        # The memory's own M8 straps of the net (the memory grid's, over the memory)
        set straps {}
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [$sbox getWireShapeType] eq "DRCFILL" || [[$sbox getTechLayer] getName] ne "M8"} continue
                set cy [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
                if {[$sbox xMax] > [$box xMin] && [$sbox xMin] < [$box xMax] && $cy >= [$box yMin] && $cy <= [$box yMax]} {
                    lappend straps [list [$sbox yMin] [$sbox yMax]]
                }
            }
        }
        foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] ne "M4"} continue
                if {[$inst getOrient] eq "MY"} {
                    set px0 [expr {[$box xMax] - [$shape xMax]}]
                    set px1 [expr {[$box xMax] - [$shape xMin]}]
                } else {
                    set px0 [expr {[$box xMin] + [$shape xMin]}]
                    set px1 [expr {[$box xMin] + [$shape xMax]}]
                }
                set py0 [expr {[$box yMin] + [$shape yMin]}]
                set py1 [expr {[$box yMin] + [$shape yMax]}]
                incr pins_checked
                set on_pin [dict create]
                foreach point $v4 {
                    lassign $point x y
                    if {$x >= $px0 && $x <= $px1 && $y >= $py0 && $y <= $py1} { dict set on_pin $x 1 }
                }
                set under 0
                foreach strap $straps {
                    if {[lindex $strap 0] <= $py0 && [lindex $strap 1] >= $py1} { set under 1 }
                }
                set wanted [lmap x $columns {
                    if {$x < $px0 || $x > $px1 || ($under && $x == $pin_side)} continue
                    set x
                }]
                set where [format "memory %s: %s pin at y %.3f um%s" [$inst getName] $net_name \
                    [um [expr {($py0 + $py1) / 2}]] [expr {$under ? " (under its M8 strap)" : ""}]]
                if {[dict size $on_pin] == 0} {
                    incr pins_bare
                    pin_fail "$where is joined by no V4 of its net"
                    continue
                }
                set lacking [lmap x $wanted { if {[dict exists $on_pin $x]} continue; format %.3f [um $x] }]
                if {[llength $lacking]} { pin_fail "$where lacks its stack in the column at x [join $lacking {, }] um" }
            }
        }
    }
}
if {$pin_failures > 5} {
    fail "$pin_failures memory supply pins lack a stack in all ($pins_bare joined by no V4 of their net)"
}
puts "check_floorplan: $pins_checked memory supply pins checked, $pins_bare joined by no V4 of their net,\
    $pin_failures lacking a stack"

# SUPPLY VIAS THAT JOIN NOTHING
# Every supply via joins a shape of its net at both ends: at its bottom a rail, a memory pin or the top of
# the via below, at its top a strap, a rail or the bottom of the via above. The fill shapes that pad a stack
# join nothing by themselves and are not counted. A stack with a cut layer missing, or one that stops short of
# a strap, fails here.
set bin [expr {round(1.0 * $dbu)}]
proc index_shape {net_name layer x0 y0 x1 y1 kind} {
    # Long shapes (rails, straps) by the bins across them, small ones by both coordinates
    global bin shape_index
    if {$x1 - $x0 > 4 * $bin} {
        for {set b [expr {$y0 / $bin}]} {$b <= $y1 / $bin} {incr b} {
            dict lappend shape_index [list $net_name $layer h $b] [list $x0 $y0 $x1 $y1 $kind]
        }
    } elseif {$y1 - $y0 > 4 * $bin} {
        for {set b [expr {$x0 / $bin}]} {$b <= $x1 / $bin} {incr b} {
            dict lappend shape_index [list $net_name $layer v $b] [list $x0 $y0 $x1 $y1 $kind]
        }
    } else {
        for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
            for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
                dict lappend shape_index [list $net_name $layer $bx $by] [list $x0 $y0 $x1 $y1 $kind]
            }
        }
    }
}
proc joined {net_name layer x0 y0 x1 y1 kinds} {
    # Whether a shape of one of these kinds overlaps the rectangle
    global bin shape_index
    set keys {}
    for {set b [expr {$y0 / $bin}]} {$b <= $y1 / $bin} {incr b} { lappend keys [list $net_name $layer h $b] }
    for {set b [expr {$x0 / $bin}]} {$b <= $x1 / $bin} {incr b} { lappend keys [list $net_name $layer v $b] }
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} { lappend keys [list $net_name $layer $bx $by] }
    }
    foreach key $keys {
        if {![dict exists $shape_index $key]} continue
        foreach shape [dict get $shape_index $key] {
            lassign $shape sx0 sy0 sx1 sy1 kind
            if {$kind in $kinds && $sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} { return 1 }
        }
    }
    return 0
}
set shape_index [dict create]
set via_pads [dict create]
set pad_list {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [via_of $sbox]
                set name [$via getName]
                if {![dict exists $via_pads $name]} {
                    set bottom [$via getBottomLayer]
                    set top [$via getTopLayer]
                    set pads {}
                    foreach box [$via getBoxes] {
                        set layer [$box getTechLayer]
                        if {$layer eq $bottom || $layer eq $top} {
                            lappend pads [list [expr {$layer eq $bottom ? "bottom" : "top"}] [$layer getName] \
                                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                        }
                    }
                    dict set via_pads $name $pads
                }
                lassign [$sbox getViaXY] vx vy
                foreach pad [dict get $via_pads $name] {
                    lassign $pad end layer x0 y0 x1 y1
                    set rect [list [expr {$vx + $x0}] [expr {$vy + $y0}] [expr {$vx + $x1}] [expr {$vy + $y1}]]
                    index_shape $net_name $layer {*}$rect $end
                    lappend pad_list [list $net_name $end $layer {*}$rect $vx $vy]
                }
            } elseif {[$sbox getWireShapeType] ne "DRCFILL"} {
                index_shape $net_name [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] wire
            }
        }
    }
}
# The memories' supply pins, R0 or MY
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach net_name {VDD VSS} {
        foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$inst getOrient] eq "MY"} {
                    set x0 [expr {[$box xMax] - [$shape xMax]}]
                    set x1 [expr {[$box xMax] - [$shape xMin]}]
                } else {
                    set x0 [expr {[$box xMin] + [$shape xMin]}]
                    set x1 [expr {[$box xMin] + [$shape xMax]}]
                }
                index_shape $net_name [[$shape getTechLayer] getName] $x0 [expr {[$box yMin] + [$shape yMin]}] \
                    $x1 [expr {[$box yMin] + [$shape yMax]}] wire
            }
        }
    }
}
set open_vias 0
set checked_vias 0
foreach pad $pad_list {
    lassign $pad net_name end layer x0 y0 x1 y1 vx vy
    # A via's bottom joins the top of the one below, its top the bottom of the one above
    set kinds [expr {$end eq "bottom" ? {wire top} : {wire bottom}}]
    incr checked_vias
    if {![joined $net_name $layer $x0 $y0 $x1 $y1 $kinds]} {
        incr open_vias
        if {$open_vias <= 5} {
            fail [format "%s via at (%.3f, %.3f) um joins nothing at its %s on %s" $net_name [um $vx] [um $vy] $end $layer]
        }
    }
}
if {$open_vias > 5} {
    fail "$open_vias supply via ends join nothing in all"
}
puts "check_floorplan: $checked_vias supply via ends checked, $open_vias join nothing; $memory_stacks memory stacks"

# LAYERS
# Signals up to M7; supply shapes only as rails on M1 and M2, straps on M8 and M9, and the via stacks between
if {$signal_layers ne "M2-M7" || [lindex [split $clock_layers -] 1] ne "M7"} {
    fail "routing layers $signal_layers, clock $clock_layers: signals must stay on M2 to M7"
}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            set thin [expr {min([$wire getDX], [$wire getDY])}]
            set long [expr {max([$wire getDX], [$wire getDY])}]
            if {$layer in {M1 M2} && [um $thin] <= 0.018 + 1e-6} continue
            if {$layer in {M8 M9}} continue
            # Landing shapes inside the via stacks
            if {[um $long] <= 2.0} continue
            fail "supply shape of $name on $layer, [format %.3f [um $thin]] um wide"
            break
        }
    }
}

# VERDICT
puts "check_floorplan: $narrowed_sides memory sides with a narrowed keep-out ([llength $m9_straps] M9 strap shapes read)"
puts [format "check_floorplan: %.2f x %.2f um, utilization %.1f%%, %d scan flops in 16 chains (%s), %d failures" \
    $width $height [expr {100 * $placed_utilization}] $scan_flops $lengths [llength $failures]]
foreach failure $failures {
    puts "check_floorplan FAIL: $failure"
}
exit [expr {[llength $failures] > 0}]
