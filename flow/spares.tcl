# SPARE CELLS
# Sourced by flow/place.tcl after the first global placement and before the scan chains are stitched. Every
# other cell serves the function; these groups of unused gates and flops are there so that a later fix can be
# made in the metal layers alone. Each group is one fixed mix of LVT cells, placed as a compact cluster on
# legal sites and held there (FIRM) through the later placement, legalization and repair, so that the spare
# table (make spare-table) is what the layout holds.
#
# Naming: spare_<g>_<cell>_<i> for the logic cells (spare_12_nand2_0, spare_12_sdfh_1), spare_<g>_tiehi and
# spare_<g>_tielo for the ties, spare_<g>_hi and spare_<g>_lo for the tie nets; groups are numbered from 0 in
# rows of 10 um from the south edge, west to east in a row.
#
# Ties: every input of a gate goes to its group's TIEHI or TIELO, so that the series transistors of the gate
# are off (they leak least as a stack): NAND2 and OAI inputs low (series n-channel pull-down), NOR2 and AOI
# inputs high (series p-channel pull-up); INV, BUF, XOR2 and XNOR2 have no such stack and go low. Gate outputs
# stay unconnected. Gates, ties and tie nets are dont_touch, so that repair neither resizes, removes nor buffers
# them.
#
# Flops: SDFHx1, the scan flop that the design uses, with D on the group's TIELO, SE on scan_en and CLK on the
# port net of their clock, which carries only ungated sinks before the clock tree (flow/cts.tcl hangs them
# under ungated leaf buffers). Groups beside a unit take the clock of that unit's registers (cfg_clk beside the
# register file), all others core_clk. QN has a net of its own (spare_<g>_sdfh_<i>_qn), which the stitch
# takes to the next flop's SI. The flops are not dont_touch, since the tree builder stops on a
# dont_touch sink (ODB-0370); FIRM keeps them in place, and flow/scan_stitch.tcl puts them in the chains of
# their clock.

# FIGURES
set spare_pitch 28.0           ;# um between groups of the regular grid: no point is farther than
                               ;# 28 / sqrt(2) = 19.8 um from its nearest grid point
set spare_reach 20.0           ;# um, the farthest that any row site may lie from a group's centre; the
                               ;# places where macros took grid points get groups of their own until it holds
set spare_row_width 2.7        ;# um, widest row of a group: the 18 cells (8.42 um) take four rows of at most
                               ;# 2.7 um (the two flops fill one), which fit between two columns of rail stacks
set spare_stack_clearance 0.1  ;# um kept between a group and a column of rail stacks
set spare_pin_column 2.0       ;# um beyond the halo in front of a macro's pin edge, kept for the wires that
                               ;# reach its pins
set spare_table_groups 3       ;# groups along the copy-table channel's centre line (97.6 um long)
set spare_search 40.0          ;# um around a wanted place in which a group's sites are sought
set spare_sample 2.0           ;# um between the points at which the reach is judged
# Extra groups beside the units where later changes are expected, by instance name prefix: the register file
# and bridge, the copy sequencer, the break unit, the host intake and the update intake
set spare_unit_groups {
    u_regs                 1
    u_cfg_bridge           1
    u_copy_seq             2
    u_break                2
    u_intake               1
    u_count_side.u_intake  1
}
# The mix of one group: name, LVT master, count, tie of its inputs. x1 is the smallest size that the project does
# not set dont_use (the xp sizes are dont_use in synthesis and repair); BUFx2 is the kit's smallest buffer.
set spare_mix {
    sdfh   SDFHx1_ASAP7_75t_L   2 flop
    inv    INVx1_ASAP7_75t_L    2 lo
    buf    BUFx2_ASAP7_75t_L    2 lo
    nand2  NAND2x1_ASAP7_75t_L  2 lo
    nor2   NOR2x1_ASAP7_75t_L   2 hi
    aoi21  AOI21x1_ASAP7_75t_L  1 hi
    oai21  OAI21x1_ASAP7_75t_L  1 lo
    aoi22  AOI22x1_ASAP7_75t_L  1 hi
    oai22  OAI22x1_ASAP7_75t_L  1 lo
    xor2   XOR2x1_ASAP7_75t_L   1 lo
    xnor2  XNOR2x1_ASAP7_75t_L  1 lo
    tiehi  TIEHIx1_ASAP7_75t_L  1 tie
    tielo  TIELOx1_ASAP7_75t_L  1 tie
}

set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]
proc spare_dbu {value} { expr {round($value * $::spare_dbu)} }
proc spare_um {value} { expr {$value / double($::spare_dbu)} }

# GROUP SHAPE
# The cells in the order above, cut into rows no wider than spare_row_width; each entry: name master tie row offset
set spare_cells {}
set spare_row_widths {0}
foreach {tag master_name count tie} $spare_mix {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no master $master_name in the libraries" }
    for {set index 0} {$index < $count} {incr index} {
        set name [expr {$tie eq "tie" ? $tag : "${tag}_$index"}]
        set width [$master getWidth]
        set row [expr {[llength $spare_row_widths] - 1}]
        if {[lindex $spare_row_widths $row] + $width > [spare_dbu $spare_row_width]} {
            lappend spare_row_widths 0
            incr row
        }
        lappend spare_cells [list $name $master $tie $row [lindex $spare_row_widths $row]]
        lset spare_row_widths $row [expr {[lindex $spare_row_widths $row] + $width}]
    }
}
set spare_rows [llength $spare_row_widths]
set spare_width [tcl::mathfunc::max {*}$spare_row_widths]

# ROWS, SITES AND WHAT IS KEPT OUT
# Free site intervals of each row, by the row's y: the rows as the floorplan cut them around the macros' halos,
# less the keep-outs below and every fixed cell (taps).
set spare_site_width 0
set spare_row_height 0
set spare_rows_at [dict create]
foreach row [$spare_block getRows] {
    set site [$row getSite]
    set spare_site_width [$site getWidth]
    set spare_row_height [$site getHeight]
    set box [$row getBBox]
    dict lappend spare_rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Keep-outs: each macro with its halo; in front of each macro's pin edge, the pin column; hard blockages.
set spare_keepouts {}
set spare_macros {}
set halo_dbu [spare_dbu $halo]
foreach inst [$spare_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    lappend spare_macros $inst
    lappend spare_keepouts [list [expr {$x0 - $halo_dbu}] [expr {$y0 - $halo_dbu}] [expr {$x1 + $halo_dbu}] [expr {$y1 + $halo_dbu}]]
    # The pin edge: the side of the macro nearest the signal pins' shapes
    set px0 $x1; set py0 $y1; set px1 $x0; set py1 $y0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set px0 [expr {min($px0, [$pin xMin])}]; set py0 [expr {min($py0, [$pin yMin])}]
        set px1 [expr {max($px1, [$pin xMax])}]; set py1 [expr {max($py1, [$pin yMax])}]
    }
    set sides [list [expr {$px0 - $x0}] west [expr {$x1 - $px1}] east [expr {$py0 - $y0}] south [expr {$y1 - $py1}] north]
    set side [lindex [lsort -real -stride 2 -index 0 $sides] 1]
    # The halo on the pin side as the floorplan cut the rows there (the grid widens some halos): the nearest
    # row end or start beside the macro's pin edge, over the edge's length
    set nearest_end {}
    foreach row [$spare_block getRows] {
        set rbox [$row getBBox]
        if {[$rbox yMax] <= $y0 || [$rbox yMin] >= $y1} continue
        if {$side eq "west" && [$rbox xMax] <= $x0} { lappend nearest_end [expr {$x0 - [$rbox xMax]}] }
        if {$side eq "east" && [$rbox xMin] >= $x1} { lappend nearest_end [expr {[$rbox xMin] - $x1}] }
    }
    set pin_halo [expr {[llength $nearest_end] ? max($halo_dbu, [tcl::mathfunc::min {*}$nearest_end]) : $halo_dbu}]
    set reach [expr {$pin_halo + [spare_dbu $spare_pin_column]}]
    switch $side {
        west  { lappend spare_keepouts [list [expr {$x0 - $reach}] [expr {$y0 - $halo_dbu}] $x0 [expr {$y1 + $halo_dbu}]] }
        east  { lappend spare_keepouts [list $x1 [expr {$y0 - $halo_dbu}] [expr {$x1 + $reach}] [expr {$y1 + $halo_dbu}]] }
        south { lappend spare_keepouts [list [expr {$x0 - $halo_dbu}] [expr {$y0 - $reach}] [expr {$x1 + $halo_dbu}] $y0] }
        north { lappend spare_keepouts [list [expr {$x0 - $halo_dbu}] $y1 [expr {$x1 + $halo_dbu}] [expr {$y1 + $reach}]] }
    }
    dict set spare_pin_side [$inst getName] $side
}
# The columns of rail stacks under the M9 straps: each takes most of the vertical tracks of its gcell column
# (a gcell edge there holds 4 to 7 of some 30 tracks), and a group that stands across one adds the access to
# its pins to the crowded column. Found from the supply nets' vias on M2, merged into columns over the core.
set stack_columns {}
foreach net_name {VDD VSS} {
    foreach swire [[$spare_block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set via [$sbox getBlockVia]
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M2"} continue
            lappend stack_columns [list [$sbox xMin] [$sbox xMax]]
        }
    }
}
set clearance [spare_dbu $spare_stack_clearance]
set merged {}
foreach column [lsort -integer -index 0 $stack_columns] {
    lassign $column x0 x1
    if {[llength $merged] && $x0 <= [lindex $merged end 1] + $clearance} {
        lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
    } else {
        lappend merged [list $x0 $x1]
    }
}
set die [$spare_block getDieArea]
foreach column $merged {
    lassign $column x0 x1
    lappend spare_keepouts [list [expr {$x0 - $clearance}] [$die yMin] [expr {$x1 + $clearance}] [$die yMax]]
}
puts "spares: [llength $merged] columns of rail stacks kept clear"
foreach blockage [$spare_block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} continue
    set box [$blockage getBBox]
    lappend spare_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# Fixed standard cells (taps) are taken out of the rows as they stand
set spare_fixed {}
foreach inst [$spare_block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    set box [$inst getBBox]
    lappend spare_fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Intervals minus a box, for the row at y
proc spare_cut {intervals y box} {
    lassign $box bx0 by0 bx1 by1
    if {$y + $::spare_row_height <= $by0 || $y >= $by1} { return $intervals }
    set result {}
    foreach interval $intervals {
        lassign $interval x0 x1 orient
        if {$bx1 <= $x0 || $bx0 >= $x1} { lappend result $interval; continue }
        if {$bx0 > $x0} { lappend result [list $x0 [expr {$x0 + (($bx0 - $x0) / $::spare_site_width) * $::spare_site_width}] $orient] }
        if {$bx1 < $x1} {
            set start [expr {$x0 + (($bx1 - $x0 + $::spare_site_width - 1) / $::spare_site_width) * $::spare_site_width}]
            if {$start < $x1} { lappend result [list $start $x1 $orient] }
        }
    }
    return $result
}

set spare_free [dict create]
set spare_logic_rows [dict create]
dict for {y intervals} $spare_rows_at {
    set plain $intervals
    foreach box $spare_fixed { set plain [spare_cut $plain $y $box] }
    dict set spare_logic_rows $y $plain
    foreach box $spare_keepouts { set plain [spare_cut $plain $y $box] }
    dict set spare_free $y $plain
}
set spare_row_ys [lsort -integer [dict keys $spare_free]]

# PLACES
# The cluster nearest a wanted point whose rows all have free sites at the same x: {distance x y}, the group's
# lower-left corner, or {} if none lies within spare_search.
proc spare_fit {wx wy} {
    set best {}
    set best_distance 1e18
    set width $::spare_width
    set height [expr {$::spare_rows * $::spare_row_height}]
    set search [spare_dbu $::spare_search]
    foreach y $::spare_row_ys {
        set cy [expr {$y + $height / 2.0}]
        if {abs($cy - $wy) > $search || abs($cy - $wy) >= $best_distance} continue
        # Starts that every row of the cluster allows: the intersection of [x0, x1 - width] over the rows
        set allowed {}
        set first 1
        for {set row 0} {$row < $::spare_rows} {incr row} {
            set ry [expr {$y + $row * $::spare_row_height}]
            if {![dict exists $::spare_free $ry]} { set allowed {}; break }
            set starts {}
            foreach interval [dict get $::spare_free $ry] {
                lassign $interval x0 x1
                if {$x1 - $x0 >= $width} { lappend starts [list $x0 [expr {$x1 - $width}]] }
            }
            if {$first} {
                set allowed $starts
                set first 0
            } else {
                set both {}
                foreach a $allowed {
                    foreach b $starts {
                        set low [expr {max([lindex $a 0], [lindex $b 0])}]
                        set high [expr {min([lindex $a 1], [lindex $b 1])}]
                        if {$low <= $high} { lappend both [list $low $high] }
                    }
                }
                set allowed $both
            }
        }
        foreach range $allowed {
            lassign $range low high
            # Site-aligned start nearest the wanted centre
            set want [expr {$wx - $width / 2.0}]
            set x [expr {min(max($want, $low), $high)}]
            set x [expr {$low + round(($x - $low) / double($::spare_site_width)) * $::spare_site_width}]
            if {$x > $high} { set x [expr {$x - $::spare_site_width}] }
            set distance [expr {hypot($x + $width / 2.0 - $wx, $cy - $wy)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $distance $x $y]
            }
        }
    }
    return $best
}

# A group at {x y} (lower-left) takes its sites out of the free rows
set spare_groups {}
proc spare_take {fit kind} {
    lassign $fit distance x y
    set box [list $x $y [expr {$x + $::spare_width}] [expr {$y + $::spare_rows * $::spare_row_height}]]
    for {set row 0} {$row < $::spare_rows} {incr row} {
        set ry [expr {$y + $row * $::spare_row_height}]
        dict set ::spare_free $ry [spare_cut [dict get $::spare_free $ry] $ry $box]
    }
    lappend ::spare_groups [list $x $y $kind]
}

# Centres of the groups so far
proc spare_centres {} {
    lmap group $::spare_groups {
        lassign $group x y
        list [expr {$x + $::spare_width / 2.0}] [expr {$y + $::spare_rows * $::spare_row_height / 2.0}]
    }
}
proc spare_nearest {x y} {
    set nearest 1e18
    foreach centre [spare_centres] {
        set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
    }
    return $nearest
}

# 1. The copy-table channel: between the two columns of copy-table memories, found as the gap between the
# columns of fakeram7_64x256, groups on its centre line
set table_boxes [lmap inst $spare_macros { expr {[[$inst getMaster] getName] eq "fakeram7_64x256" ? [$inst getBBox] : [continue]} }]
set table_xs [lsort -integer -unique [lmap box $table_boxes { $box xMin }]]
if {[llength $table_xs] != 2} { error "spares: the copy-table memories stand in [llength $table_xs] columns, not 2" }
set channel_x0 [tcl::mathfunc::max {*}[lmap box $table_boxes { expr {[$box xMin] == [lindex $table_xs 0] ? [$box xMax] : [continue]} }]]
set channel_x1 [lindex $table_xs 1]
set channel_y0 [tcl::mathfunc::min {*}[lmap box $table_boxes { $box yMin }]]
set channel_y1 [tcl::mathfunc::max {*}[lmap box $table_boxes { $box yMax }]]
set channel_centre [expr {($channel_x0 + $channel_x1) / 2}]
for {set index 0} {$index < $spare_table_groups} {incr index} {
    set wy [expr {$channel_y0 + ($channel_y1 - $channel_y0) * (2 * $index + 1) / (2.0 * $spare_table_groups)}]
    set fit [spare_fit $channel_centre $wy]
    if {$fit eq ""} { error "spares: no place in the copy-table channel near y [spare_um $wy]" }
    spare_take $fit channel
}
puts [format "spares: copy-table channel x %.3f-%.3f y %.3f-%.3f, %d groups on its centre line x %.3f" \
    [spare_um $channel_x0] [spare_um $channel_x1] [spare_um $channel_y0] [spare_um $channel_y1] \
    $spare_table_groups [spare_um $channel_centre]]

# The rest of the channel takes no group: the grid, the units and the reach find their places outside it
set channel_box [list $channel_x0 $channel_y0 $channel_x1 $channel_y1]
dict for {y intervals} $spare_free {
    dict set spare_free $y [spare_cut $intervals $y $channel_box]
}

# A place inside the channel, whose groups stand on its centre line
proc spare_in_channel {fit} {
    lassign $fit distance x y
    expr {$x + $::spare_width > $::channel_x0 && $x < $::channel_x1 && $y >= $::channel_y0 && $y < $::channel_y1}
}

# 2. The regular grid over the core: a point is kept where a cluster fits within half a pitch of it, outside the
# copy-table channel, and no group of the channel lies as near
set die [$spare_block getDieArea]
set pitch [spare_dbu $spare_pitch]
set grid_kept 0
set grid_dropped 0
for {set gy [expr {[$die yMin] + $pitch / 2}]} {$gy < [$die yMax]} {incr gy $pitch} {
    for {set gx [expr {[$die xMin] + $pitch / 2}]} {$gx < [$die xMax]} {incr gx $pitch} {
        set fit [spare_fit $gx $gy]
        if {$fit eq "" || [lindex $fit 0] > $pitch / 2 ||
            [spare_nearest [expr {[lindex $fit 1] + $spare_width / 2.0}] \
                 [expr {[lindex $fit 2] + $spare_rows * $spare_row_height / 2.0}]] < $pitch / 2 ||
            [spare_in_channel $fit]} {
            incr grid_dropped
            continue
        }
        spare_take $fit grid
        incr grid_kept
    }
}
puts "spares: $grid_kept groups on the $spare_pitch um grid, $grid_dropped grid points in or beside macros"

# 3. Beside the units where changes are expected: the unit's registers, by name, cut into parts of equal count
# along the longer side of their spread; a group at the register nearest each part's centre. The group takes
# the clock of most of the unit's registers.
foreach {unit count} $spare_unit_groups {
    set registers {}
    set clocks [dict create]
    foreach inst [$spare_block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || ![string match "${unit}.*" [$inst getName]]} continue
        lassign [$inst getLocation] x y
        lappend registers [list $x $y]
        dict incr clocks [lindex [clock_source [$inst findITerm CLK]] 0]
    }
    if {[llength $registers] == 0} { error "spares: no scan flop of $unit" }
    set clock [lindex [lsort -integer -decreasing -stride 2 -index 1 $clocks] 0]
    set xs [lmap r $registers { lindex $r 0 }]
    set ys [lmap r $registers { lindex $r 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $registers]
    set total [llength $sorted]
    for {set part 0} {$part < $count} {incr part} {
        set members [lrange $sorted [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
        set mx [expr {[tcl::mathop::+ {*}[lmap r $members { lindex $r 0 }]] / double([llength $members])}]
        set my [expr {[tcl::mathop::+ {*}[lmap r $members { lindex $r 1 }]] / double([llength $members])}]
        set nearest [lindex [lsort -real -index 2 [lmap r $members {
            list {*}$r [expr {hypot([lindex $r 0] - $mx, [lindex $r 1] - $my)}] }]] 0]
        set fit [spare_fit [lindex $nearest 0] [lindex $nearest 1]]
        if {$fit eq ""} { error "spares: no place beside $unit" }
        spare_take $fit [list unit $unit $clock]
    }
    puts "spares: $count groups beside $unit ($total scan flops, [dict get $clocks $clock] of them on $clock)"
}

# 4. Reach: the points of the rows (before the keep-outs) farther than spare_reach from every group get a group
# at the nearest place to the farthest of them, one at a time
set samples {}
set step [spare_dbu $spare_sample]
set row_step [expr {max(1, int($step / $spare_row_height))}]
set index 0
foreach y $spare_row_ys {
    if {[incr index] % $row_step} continue
    foreach interval [dict get $spare_logic_rows $y] {
        lassign $interval x0 x1
        for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
            lappend samples $x [expr {$y + $spare_row_height / 2}]
        }
    }
}
proc spare_farthest {samples} {
    set centres [spare_centres]
    set worst -1
    set worst_point {}
    foreach {x y} $samples {
        set nearest 1e18
        foreach centre $centres {
            set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
            if {$distance < $nearest} { set nearest $distance; if {$nearest <= $worst} break }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_point [list $x $y]
        }
    }
    return [list $worst {*}$worst_point]
}
set reach_added 0
while 1 {
    lassign [spare_farthest $samples] worst wx wy
    if {$worst <= [spare_dbu $spare_reach]} break
    set fit [spare_fit $wx $wy]
    if {$fit eq ""} { error [format "spares: no place for a group near (%.1f, %.1f)" [spare_um $wx] [spare_um $wy]] }
    spare_take $fit reach
    incr reach_added
    if {$reach_added > 40} { error "spares: more than 40 groups added for reach" }
}
puts [format "spares: %d groups added for reach; every row site within %.1f um of a group's centre" \
    $reach_added [spare_um $worst]]

# CELLS
# Groups numbered from the south-west, in rows of 10 um
set band [spare_dbu 10.0]
set spare_groups [lsort -command {apply {{a b} {
    set ka [list [expr {[lindex $a 1] / $::band}] [lindex $a 0]]
    set kb [list [expr {[lindex $b 1] / $::band}] [lindex $b 0]]
    if {[lindex $ka 0] != [lindex $kb 0]} { return [expr {[lindex $ka 0] - [lindex $kb 0]}] }
    return [expr {[lindex $ka 1] - [lindex $kb 1]}]
}}} $spare_groups]

set scan_enable [[$spare_block findBTerm scan_en] getNet]
set spare_flops 0
set spare_gates 0
set spare_kinds [dict create]
set group 0
foreach entry $spare_groups {
    lassign $entry gx gy kind
    set clock [expr {[lindex $kind 0] eq "unit" ? [lindex $kind 2] : "core_clk"}]
    set clock_net [[$spare_block findBTerm $clock] getNet]
    set ties [dict create]
    foreach level {hi lo} {
        dict set ties $level [odb::dbNet_create $spare_block spare_${group}_$level]
    }
    foreach cell $spare_cells {
        lassign $cell name master tie row offset
        set inst [odb::dbInst_create $spare_block $master spare_${group}_$name]
        set y [expr {$gy + $row * $spare_row_height}]
        set orient [lindex [lindex [dict get $spare_rows_at $y] 0] 2]
        $inst setOrient $orient
        $inst setLocation [expr {$gx + $offset}] $y
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set pin [$mterm getName]
            switch $tie {
                tie {
                    $iterm connect [dict get $ties [string tolower [string range $name 3 end]]]
                }
                flop {
                    switch $pin {
                        CLK { $iterm connect $clock_net }
                        D   { $iterm connect [dict get $ties lo] }
                        SE  { $iterm connect $scan_enable }
                        SI  { $iterm connect $scan_enable }
                        QN  { $iterm connect [odb::dbNet_create $spare_block spare_${group}_${name}_qn] }
                    }
                }
                default {
                    if {[$iterm isInputSignal]} { $iterm connect [dict get $ties $tie] }
                }
            }
        }
        if {$tie eq "flop"} {
            incr spare_flops
        } else {
            $inst setDoNotTouch 1
            incr spare_gates
        }
    }
    # The tie nets are dont_touch once connected (no pin joins a dont_touch net)
    dict for {level net} $ties { $net setDoNotTouch 1 }
    set label [expr {[lindex $kind 0] eq "unit" ? "beside [lindex $kind 1]" : $kind}]
    dict incr spare_kinds [lindex $kind 0]
    puts [format "spares: group %d at (%.3f, %.3f), %s, flops on %s" $group [spare_um $gx] [spare_um $gy] $label $clock]
    incr group
}
global_connect
puts [format "spares: %d groups (%s), %d gates and ties, %d flops, %.2f x %.2f um each" \
    $group $spare_kinds $spare_gates $spare_flops [spare_um $spare_width] [spare_um [expr {$spare_rows * $spare_row_height}]]]
