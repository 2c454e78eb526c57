# SPARE REPORT
# For each unit, the distance from its farthest cell to the nearest spare group, and the worst over all cells;
# the rectangles of a picture of the groups (scripts/draw_units.py). A unit is a top-level instance's name
# (u_copy_seq, u_regs, ...), and for u_count_side the instance below it (each count bank, the update intake,
# ...). Registers carry their unit in their names; every other cell takes the unit of the first registers that
# its outputs reach, pass by pass, as scripts/unit_picture.tcl finds it. Distances are straight lines between
# centres: a cell's and its nearest group's (the box of the group's cells).
# Usage (make spare-report): KIT=... SPARE_DEF=layout.def SPARE_BOXES=out.boxes openroad -exit scripts/spare_report.tcl
source [file join [file dirname [info script]] spare_lib.tcl]

set block [spare_read_layout $::env(SPARE_DEF)]
set dbu [$block getDbUnitsPerMicron]

proc unit_of_name {name} {
    set parts [split $name .]
    if {[llength $parts] < 2} { return "" }
    if {[lindex $parts 0] eq "u_count_side" && [llength $parts] > 2} {
        return [regsub -all {\\} [join [lrange $parts 0 1] .] {}]
    }
    return [lindex $parts 0]
}

# Spare groups: the box of each group's cells, and its clock
set group_boxes [dict create]
set group_clock [dict create]
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set name [$inst getName]
    set group [spare_group_of $name]
    set box [$inst getBBox]
    if {$group ne ""} {
        if {[dict exists $group_boxes $group]} {
            lassign [dict get $group_boxes $group] x0 y0 x1 y1
            dict set group_boxes $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                                             [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        } else {
            dict set group_boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        if {[string match SDFH* [$master getName]]} {
            dict set group_clock $group [lindex [spare_clock_source [$inst findITerm CLK]] 0]
        }
        continue
    }
    lappend cells $inst
}
if {[dict size $group_boxes] == 0} { error "spare report: no spare group in $::env(SPARE_DEF)" }
set centres [dict values [dict map {group box} $group_boxes {
    lassign $box x0 y0 x1 y1
    list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] $group
}]]

# Units of the cells
set unit [dict create]
set open {}
foreach inst $cells {
    set name [$inst getName]
    if {[string match SDF* [[$inst getMaster] getName]] || [string match DFF* [[$inst getMaster] getName]]} {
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

# Distances
set worst [dict create]
set overall {0 "" ""}
foreach inst $cells {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest 1e18
    set nearest_group ""
    foreach centre $centres {
        lassign $centre cx cy group
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$distance < $nearest} {
            set nearest $distance
            set nearest_group $group
        }
    }
    set name [$inst getName]
    set found [expr {[dict exists $unit $name] ? [dict get $unit $name] : "(no unit)"}]
    dict incr counts $found
    if {![dict exists $worst $found] || $nearest > [lindex [dict get $worst $found] 0]} {
        dict set worst $found [list $nearest $name $nearest_group [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
    if {$nearest > [lindex $overall 0]} { set overall [list $nearest $name $nearest_group] }
}
set clocks [dict create]
dict for {group clock} $group_clock { dict incr clocks $clock }
puts [format "spare report: %s, %d groups (%s), %d cells" $::env(SPARE_DEF) [dict size $group_boxes] $clocks [llength $cells]]
foreach found [lsort [dict keys $worst]] {
    lassign [dict get $worst $found] distance name group x y
    puts [format "spare report: %-26s %6d cells, farthest %5.1f um from group %s: %s at (%.1f, %.1f)" \
        $found [dict get $counts $found] [expr {$distance / $dbu}] $group $name $x $y]
}
puts [format "spare report: worst %.1f um, %s from group %s" [expr {[lindex $overall 0] / $dbu}] \
    [lindex $overall 1] [lindex $overall 2]]

# Picture: memories grey, other cells dark grey, each group a 4 um square, core_clk groups yellow and cfg_clk
# groups magenta (the colours of scripts/draw_units.py), clock ports white
set out [open $::env(SPARE_BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] $dbu"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match TAPCELL* [$master getName]] || [spare_group_of [$inst getName]] ne ""} continue
    set box [$inst getBBox]
    puts $out "[expr {[$master isBlock] ? -1 : -2}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
set half [expr {2 * $dbu}]
foreach centre $centres {
    lassign $centre cx cy group
    set colour [expr {[dict get $group_clock $group] eq "cfg_clk" ? 7 : 2}]
    puts $out [format "%d %d %d %d %d" $colour [expr {round($cx - $half)}] [expr {round($cy - $half)}] \
        [expr {round($cx + $half)}] [expr {round($cy + $half)}]]
}
foreach port {core_clk cfg_clk} {
    set box [[$block findBTerm $port] getBBox]
    puts $out "-4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
