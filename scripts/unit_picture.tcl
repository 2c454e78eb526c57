# Placement by unit: where each unit's cells lie, and the rectangles that scripts/draw_units.py draws.
# Registers and memories carry their unit in their names; every other cell takes the unit of the first
# registers that its outputs reach (clock and hold buffers included), found pass by pass.
set kit $::env(KIT)
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram7_64x256 fakeram7_256x32} {
    read_lef $kit/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Units and their highlight groups (the viewer has eight colours)
set unit_patterns {
    host    {u_intake* u_fwd*}
    banks   {u_count_side.g_bank*}
    meta    {u_count_side.u_meta_arb*}
    updates {u_count_side.u_intake* u_count_side.u_upd_rsp* u_count_side.u_zero_merge* u_count_side.*}
    table   {u_copy_table*}
    copy    {u_copy_seq*}
    break   {u_break*}
    config  {u_regs* u_cfg_bridge* u_core_reset* u_cfg_reset*}
}
proc unit_of_name {name} {
    foreach {unit patterns} $::unit_patterns {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { return $unit }
        }
    }
    return ""
}

set unit [dict create]
set open {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match TAPCELL* [$master getName]]} continue
    set name [$inst getName]
    if {[string first . $name] > 0 && ([$master isBlock] || [string match *DFF* $name] || [string match SDF* [$master getName]])} {
        set found [unit_of_name $name]
        if {$found ne ""} {
            dict set unit $name $found
            continue
        }
    }
    lappend open $inst
}
for {set pass 0} {$pass < 12 && [llength $open]} {incr pass} {
    set still {}
    foreach inst $open {
        set found ""
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                set other [[$load getInst] getName]
                if {[dict exists $unit $other]} {
                    set found [dict get $unit $other]
                    break
                }
            }
            if {$found ne ""} break
        }
        if {$found eq ""} { lappend still $inst } else { dict set unit [$inst getName] $found }
    }
    set open $still
}

# Where each unit lies: cell count, centre and the box that holds 90% of its cells
set groups {}
foreach {name patterns} $unit_patterns { lappend groups $name }
set places [dict create]
dict for {name found} $unit {
    set inst [$block findInst $name]
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    dict lappend places $found [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
proc quantile {values share} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]
}
foreach name $groups {
    if {![dict exists $places $name]} continue
    set points [dict get $places $name]
    set xs [lmap p $points {lindex $p 0}]
    set ys [lmap p $points {lindex $p 1}]
    puts [format "unit %-8s colour %d  %6d cells  centre (%5.1f, %5.1f)  90%% within x %5.1f-%5.1f y %5.1f-%5.1f" \
        $name [lsearch $groups $name] [llength $points] \
        [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] \
        [quantile $xs 0.05] [quantile $xs 0.95] [quantile $ys 0.05] [quantile $ys 0.95]]
}
puts "unit: [llength $open] cells reach no register within 12 cells and stay uncoloured"

# Each count bank's cells against the channel between its two memories
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank
    dict lappend bank_boxes $bank [$inst getBBox]
}
dict for {bank boxes} $bank_boxes {
    set x0 [expr {[tcl::mathfunc::min {*}[lmap b $boxes {$b xMax}]] / double($dbu)}]
    set x1 [expr {[tcl::mathfunc::max {*}[lmap b $boxes {$b xMin}]] / double($dbu)}]
    set y0 [expr {[tcl::mathfunc::min {*}[lmap b $boxes {$b yMin}]] / double($dbu)}]
    set y1 [expr {[tcl::mathfunc::max {*}[lmap b $boxes {$b yMax}]] / double($dbu)}]
    set inside 0
    set total 0
    set distances {}
    dict for {name found} $unit {
        if {$found ne "banks" || ![regexp "g_bank\\\\?\\\[$bank\\\\?\\\]" $name]} continue
        set inst [$block findInst $name]
        if {[[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        set x [expr {$x / double($dbu)}]
        set y [expr {$y / double($dbu)}]
        incr total
        if {$x >= $x0 - 2 && $x <= $x1 + 2 && $y >= $y0 && $y <= $y1} { incr inside }
        lappend distances [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
    }
    if {$total} {
        puts [format "bank %d: channel x %.1f-%.1f y %.1f-%.1f, %d of %d named registers inside, 90%% within %.1f um of it" \
            $bank $x0 $x1 $y0 $y1 $inside $total [quantile $distances 0.9]]
    }
}

# Rectangles for the picture: die, memories (unit -1), the clock tree's buffers (-3), the clock ports (-4)
# and every other standard cell by its unit (-2 if none)
set out [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] $dbu"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match TAPCELL* [$master getName]]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$master isBlock]} {
        set colour -1
    } elseif {[string match clkbuf* $name] || [string match clock_* $name]} {
        set colour -3
    } elseif {[dict exists $unit $name]} {
        set colour [lsearch $groups [dict get $unit $name]]
    } else {
        set colour -2
    }
    puts $out "$colour [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach port {core_clk cfg_clk} {
    set box [[$block findBTerm $port] getBBox]
    puts $out "-4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
