# POWER GRID
# Rails on M1 and M2 along the rows, upright straps on M9 that the bumps feed, and a horizontal M8 mesh that
# carries the current between the bump columns, over the rows and over every memory. The specification
# (Power grid) derives each figure below from the drop budget, the bump plan and the deck, and states the
# rules G1 to G5 of the design review that the grid keeps. The rails follow the rows, so the rows are cut
# here, at memory halos that the M9 straps decide (MEMORY HALOS).

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# FIGURES
set row_height 0.27            ;# um; rails alternate VSS (even multiples) and VDD (odd multiples)
set site_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
if {abs($site_height / double([[ord::get_db_block] getDbUnitsPerMicron]) - $row_height) > 1e-6} {
    error "grid: rows are not $row_height um high"
}
# M9: the bump pads' layer. A 7.2 um pitch puts two full stacks of each net over every count-bank memory
# whatever its place, since its pins are 16.62 um long and a stack 0.38 um wide ((16.62 - 0.38) / 7.2 > 2,
# G2), and one of each net over the free-list memory, whose pins are 8.26 um long ((8.26 - 0.38) / 7.2 > 1,
# G5); each 16 um bump pad covers two or three straps of its net.
set m9_width 1.6
set m9_pitch 7.2               ;# VDD and VSS straps alternate every 3.6 um
set m9_offset 2.0              ;# centre of the first strap (VSS); VDD 3.6 um east of it
# M8 over the rows: narrow straps centred on a rail of their own net (G3), so that the other net's rails
# 0.27 um away keep their stacks: half the width plus 0.067 um (half the stack's tallest pad, 54 nm on M5 to
# M7, and the 40 nm spacing; its M8 pad is 40 nm tall) is at most 0.27 um, so 0.4 um. A VSS strap every 10 rows and a VDD strap 5 rows above it, an odd number (G4).
set mesh_width 0.4
set mesh_pitch [expr {10 * $row_height}]
set mesh_vss_offset [expr {4 * $row_height}]             ;# centre of the first VSS strap, on a VSS rail
set mesh_spacing [expr {5 * $row_height - $mesh_width}]  ;# VDD strap centred 5 rows above
# M8 over a memory: centred on the memory's own M4 pins, which alternate VSS and VDD every 0.384 um from
# VSS at 0.048 um (G1). 0.5 um leaves 0.134 um to the other net's pin centre, more than the 0.067 um that a
# stack on that pin needs. VSS on the second VSS pin, VDD three pins above it, every four pin periods.
set memory_pin_step 0.384
set memory_mesh_width 0.5
set memory_mesh_pitch [expr {8 * $memory_pin_step}]
set memory_mesh_offset [expr {0.048 + 2 * $memory_pin_step}]
set memory_mesh_spacing [expr {3 * $memory_pin_step - $memory_mesh_width}]
# Via stacks: the cut pitch keeps the stacked V6 to V8 cuts at the deck's spacing. A stack under a strap is
# as wide as the strap unless its columns are bounded, and its M5 and M7 pads then break the sign-off deck's
# width rules (seen at 480 and 640 nm); four columns give pads of 366 nm on M5 and 374 nm on M7. The kit's
# M5-M6 via rule allows one V5 cut in each stack.
set cut_pitch 0.114
set stack_columns 4

# MEMORY HALOS
# The rows, and with them the M1/M2 rails, and the M8 mesh end at each memory's halo, 2 um from its outline.
# Where that edge falls inside an M9 strap, a rail and an M8 mesh strap end inside the strap's width, and
# the rail's stack and the strap's V8 array there would be as wide as their different overlaps with M9, which
# breaks the deck's V8 spacing (G4). On such a side the memory's halo is widened so that the rows end on the
# site grid short of the strap, on the side away from the memory: the rails there lose that crossing and keep
# their stacks at the straps before it, and the mesh strap ends on the strap before it. The straps are found
# from the figures above, since the halos come before the grid; the rows are cut at the widened halos (ROWS
# AND TAPS) and each memory's grid takes its own (MEMORY GRID). At the pin side of the east copy-table column
# this puts no stack back: its rows end west of the VSS strap at x 246.0 to 247.6 um and keep no stack in
# that strap, the column where the global route overflowed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core [$block getCoreArea]
proc m9_strap_over {x0 x1} {
    # The M9 strap that overlaps x0 to x1 (database units), as {xMin xMax}, or nothing
    global m9_offset m9_pitch m9_width dbu
    set step [expr {$m9_pitch / 2}]
    set middle [expr {($x0 + $x1) / 2.0 / $dbu}]
    foreach k [list [expr {floor(($middle - $m9_offset) / $step)}] [expr {ceil(($middle - $m9_offset) / $step)}]] {
        set centre [expr {$m9_offset + $k * $step}]
        set s0 [expr {round(($centre - $m9_width / 2) * $dbu)}]
        set s1 [expr {round(($centre + $m9_width / 2) * $dbu)}]
        if {$s0 < $x1 && $s1 > $x0} { return [list $s0 $s1] }
    }
    return {}
}
# The M9 straps that overlap x0 to x1 (database units), each as {xMin xMax}, west to east
proc m9_straps_over {x0 x1} {
    global m9_offset m9_pitch m9_width dbu
    set step [expr {$m9_pitch / 2}]
    set straps {}
    set first [expr {int(floor(($x0 / double($dbu) - $m9_width / 2 - $m9_offset) / $step))}]
    set last [expr {int(ceil(($x1 / double($dbu) + $m9_width / 2 - $m9_offset) / $step))}]
    for {set k $first} {$k <= $last} {incr k} {
        set centre [expr {$m9_offset + $k * $step}]
        set s0 [expr {round(($centre - $m9_width / 2) * $dbu)}]
        set s1 [expr {round(($centre + $m9_width / 2) * $dbu)}]
        if {$s0 < $x1 && $s1 > $x0} { lappend straps [list $s0 $s1] }
    }
    return $straps
}
# Count-bank memories (found by their instance path): on a side where an M9 strap covers the halo's edge or lies
# within the halo, the halo is narrowed instead: the rows reach over that strap to the first site edge past it
# on the memory's side, so that the rails keep their stacks in it. The rows beside these memories feed the
# banks' pipelines and the clock buffers of the bank channels, whose current would otherwise reach the grid
# through the next strap alone (release 1.3 lost its IR figure there). The free list and the copy table keep
# the widened halos: narrowed, their supply pins lost stacks. No narrowed halo may be less than
# min_narrowed_halo.
# (settings.tcl: narrowed_memories, min_narrowed_halo)
set margin [expr {round($halo * $dbu)}]
set min_narrowed [expr {round($min_narrowed_halo * $dbu)}]
set memory_halo [dict create]    ;# memory name: west and east halo in database units
set widened {}
set narrowed {}
proc site_at_or_below {x} {
    global core site_width
    return [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
}
proc site_above {x} {
    global core site_width
    return [expr {[$core xMin] + (($x - [$core xMin]) / $site_width + 1) * $site_width}]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set narrow 0
    foreach pattern $narrowed_memories {
        if {[string match $pattern [$inst getName]]} { set narrow 1 }
    }
    # West side: the rows west of the memory end at the last site edge west of the halo
    set west $margin
    set west_strap {}
    set edge [expr {[$box xMin] - $margin}]
    set row_end [site_at_or_below $edge]
    set straps [m9_straps_over $row_end [$box xMin]]
    set done 0
    if {$narrow && [llength $straps]} {
        # past the strap nearest the memory, toward it
        set candidate [site_above [lindex $straps end 1]]
        if {[$box xMin] - $candidate >= $min_narrowed} {
            set west [expr {[$box xMin] - $candidate}]
            set done 1
        }
    }
    if {!$done} {
        set strap [m9_strap_over $row_end $edge]
        if {$edge > [$core xMin] && [llength $strap]} {
            set row_end [expr {[$core xMin] + (([lindex $strap 0] - 1 - [$core xMin]) / $site_width) * $site_width}]
            set west [expr {[$box xMin] - $row_end}]
            set west_strap $strap
        }
    }
    # East side: the rows east of the memory start at the first site edge east of the halo
    set east $margin
    set east_strap {}
    set edge [expr {[$box xMax] + $margin}]
    set row_start [expr {[$core xMin] + (($edge - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
    set straps [m9_straps_over [$box xMax] $row_start]
    set done 0
    if {$narrow && [llength $straps]} {
        # before the strap nearest the memory, toward it
        set candidate [site_at_or_below [expr {[lindex $straps 0 0] - 1}]]
        if {$candidate - [$box xMax] >= $min_narrowed} {
            set east [expr {$candidate - [$box xMax]}]
            set done 1
        }
    }
    if {!$done} {
        set strap [m9_strap_over $edge $row_start]
        if {$edge < [$core xMax] && [llength $strap]} {
            set row_start [expr {[$core xMin] + (([lindex $strap 1] - [$core xMin]) / $site_width + 1) * $site_width}]
            set east [expr {$row_start - [$box xMax]}]
            set east_strap $strap
        }
    }
    dict set memory_halo [$inst getName] [list $west $east $west_strap $east_strap]
    if {$west > $margin || $east > $margin} {
        lappend widened [format "%s %.3f/%.3f" [$inst getName] [expr {$west / double($dbu)}] [expr {$east / double($dbu)}]]
    }
    if {$west < $margin || $east < $margin} {
        lappend narrowed [format "%s %.3f/%.3f" [$inst getName] [expr {$west / double($dbu)}] [expr {$east / double($dbu)}]]
    }
}
puts "grid: halos narrowed (west/east um) on [llength $narrowed] memories: [join $narrowed {, }]"
puts "grid: halos widened (west/east um) on [llength $widened] memories: [join $widened {, }]"

# ROWS AND TAPS
# tapcell takes one halo for all memories: it cuts the rows at the smallest side halo beside every memory and
# at 2 um above and below; every side with a larger halo (2 um, or widened) has its rows cut first from that
# halo's edge to the memory. A row piece keeps its site, orientation and site grid.
proc cut_rows_between {x0 x1 y0 y1} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
        set site [$row getSite]
        set step [$row getSpacing]
        lassign [$row getOrigin] x y
        set name [$row getName]
        set orient [$row getOrient]
        set west_sites [expr {($x0 - $x) / $step}]
        set east_start [expr {$x + (($x1 - $x + $step - 1) / $step) * $step}]
        set east_sites [expr {([$box xMax] - $east_start) / $step}]
        odb::dbRow_destroy $row
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_w $site $x $y $orient HORIZONTAL $west_sites $step
        }
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_e $site $east_start $y $orient HORIZONTAL $east_sites $step
        }
    }
}
set tap_halo $margin
dict for {name sides} $memory_halo {
    foreach side [lrange $sides 0 1] {
        if {$side < $tap_halo} { set tap_halo $side }
    }
}
dict for {name sides} $memory_halo {
    lassign $sides west east
    set box [[$block findInst $name] getBBox]
    set y0 [expr {[$box yMin] - $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    if {$west != $tap_halo} { cut_rows_between [expr {[$box xMin] - $west}] [$box xMin] $y0 $y1 }
    if {$east != $tap_halo} { cut_rows_between [$box xMax] [expr {[$box xMax] + $east}] $y0 $y1 }
}
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x [expr {$tap_halo / double($dbu)}] -halo_width_y $halo
global_connect    ;# the supply pins of the cells, taps and memories

# CORE GRID
# Rails join the M9 straps by a stack at each crossing, and nowhere else.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch \
    -spacing [expr {$m9_pitch / 2 - $m9_width}] -offset $m9_offset -starts_with GROUND
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $cut_pitch -max_columns $stack_columns

# MESH
# The M8 straps join the M9 straps by one V8 array at each crossing. They form a grid of their own: in the
# core grid the rails' next layer up would be M8, which runs beside them, and the grid builder would find
# every rail between two M8 straps unconnected (PDN-0178, PDN-0179). The memory grid below takes M8 over the
# memories, so these straps end at each memory's halo (G1).
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width $mesh_width -pitch $mesh_pitch -spacing $mesh_spacing \
    -offset $mesh_vss_offset -starts_with GROUND
add_pdn_stripe -grid mesh -layer M9 -width $m9_width -pitch $m9_pitch \
    -spacing [expr {$m9_pitch / 2 - $m9_width}] -offset $m9_offset -starts_with GROUND
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch $cut_pitch

# MEMORY GRID
# Every memory stands upright (R0 or MY) with horizontal M4 supply pins; the M9 straps that cross it join
# them by stacks, and its M8 straps join those M9 straps. The grid builder puts no stack on a pin that lies
# under its own net's M8 strap (14 of 55 pins a net on a count-bank memory); those pins get theirs after it
# (STACKS UNDER THE MEMORY STRAPS). The floorplan check fails on a memory in any other orientation, on one
# that is not crossed by a full stack of each net, and on a stack that lacks a cut layer.
# Each memory has a grid of its own, for its own halo (MEMORY HALOS; left, bottom, right, top).
set index 0
dict for {name sides} $memory_halo {
    lassign $sides west east
    set grid memory_[incr index]
    define_pdn_grid -name $grid -voltage_domains CORE -macro -orient {R0 MY} \
        -instances [list "^[regsub -all {[][\\.*+?(){}^$|]} $name {\\&}]\$"] \
        -halo [list [expr {$west / double($dbu)}] $halo [expr {$east / double($dbu)}] $halo]
    add_pdn_stripe -grid $grid -layer M8 -width $memory_mesh_width -pitch $memory_mesh_pitch \
        -spacing $memory_mesh_spacing -offset $memory_mesh_offset -starts_with GROUND
    add_pdn_connect -grid $grid -layers {M4 M9} -cut_pitch $cut_pitch -max_columns $stack_columns
    add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch $cut_pitch
}

pdngen

# STACK PARTS
# The grid builder writes a stack as one via a cut layer, with fill shapes that join their pads; every part
# of one stack has the same centre.
proc stack_parts {net} {
    set parts [dict create]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getWireShapeType] eq "DRCFILL"} {
                dict lappend parts [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] \
                    [expr {([$sbox yMin] + [$sbox yMax]) / 2}]] $sbox
            }
        }
    }
    return $parts
}
# The stacks that start on M4, on the memories' pins (a rail's stack starts on M1): centre and parts
proc memory_stacks {net} {
    dict filter [stack_parts $net] script {centre sboxes} {
        set layers [lmap sbox $sboxes { bottom_layer $sbox }]
        expr {"M4" in $layers && "M3" ni $layers}
    }
}
proc via_of {sbox} {
    set via [$sbox getBlockVia]
    if {$via eq "NULL"} { set via [$sbox getTechVia] }
    return $via
}
proc bottom_layer {sbox} {
    if {![$sbox isVia]} { return "" }
    return [[[via_of $sbox] getBottomLayer] getName]
}
proc cut_count {sbox} {
    set cuts 0
    foreach box [[via_of $sbox] getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} { incr cuts }
    }
    return $cuts
}
proc memories {} {
    lmap inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set inst
    }
}
proc inside {sbox box} {
    set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
    set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
    expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}
}

# FULL STACKS ONLY ON THE MEMORY PINS
# A memory stack is as wide as its M9 strap's overlap with the memory's pins. Where a strap overlaps them by
# less than a stack of four columns needs, the grid builder stacks fewer cuts: 92 VDD stacks of one cut on V4
# to V7 at x 228.078 um, where a strap overlaps the mirrored west copy-table memories' pins by 0.156 um. Such
# a stack carries little and puts pads at the pin-side edge of the memory; it is removed, so that every
# memory stack has the four columns that the figures above ask. Those memories keep their other straps of
# the net.
proc clear_narrow_memory_stacks {net} {
    global stack_columns
    set removed 0
    dict for {centre sboxes} [memory_stacks $net] {
        foreach sbox $sboxes {
            if {[bottom_layer $sbox] ne "M4"} continue
            if {[cut_count $sbox] < $stack_columns} {
                foreach part $sboxes { odb::dbSBox_destroy $part }
                incr removed
            }
            break
        }
    }
    puts "grid: [$net getName] $removed memory stacks of fewer than $stack_columns columns removed"
}

# STACKS UNDER THE MEMORY STRAPS
# A memory pin under its own net's M8 strap gets a stack at each M9 strap of its net that crosses it, as its
# neighbours do, but ending on the M8 strap, which the strap's V8 array joins to M9 at the same crossing (as
# the rails' stacks under the mesh, G4). Each is a copy of a full stack of that column without its V8 via and
# V8 pad, so it keeps the same four columns at the same cut pitch (V5 one cut). The strap nearest the memory's
# pin side is left out where the net has another strap over the memory: there the added pads took the
# vertical tracks that reach the pins, and the global route overflowed over that column.
proc memory_pins {inst net_name} {
    set box [$inst getBBox]
    set pins {}
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[[$shape getTechLayer] getName] ne "M4"} continue
            if {[$inst getOrient] eq "MY"} {
                set x0 [expr {[$box xMax] - [$shape xMax]}]
                set x1 [expr {[$box xMax] - [$shape xMin]}]
            } else {
                set x0 [expr {[$box xMin] + [$shape xMin]}]
                set x1 [expr {[$box xMin] + [$shape xMax]}]
            }
            lappend pins [list $x0 [expr {[$box yMin] + [$shape yMin]}] $x1 [expr {[$box yMin] + [$shape yMax]}]]
        }
    }
    return $pins
}
proc add_stacks_under_memory_straps {net} {
    set parts [memory_stacks $net]
    set swire [lindex [$net getSWires] 0]    ;# the new stacks join the net's first special wire
    set added 0
    foreach inst [memories] {
        set box [$inst getBBox]
        # The memory grid's M8 straps of the net over this memory
        set straps {}
        foreach net_swire [$net getSWires] {
            foreach sbox [$net_swire getWires] {
                if {[$sbox isVia] || [$sbox getWireShapeType] eq "DRCFILL" || [[$sbox getTechLayer] getName] ne "M8"} continue
                if {[inside $sbox $box]} { lappend straps [list [$sbox yMin] [$sbox yMax]] }
            }
        }
        # The columns of full stacks over this memory, each with the centre of one stack and its parts below M8
        set columns [dict create]
        set stacked [dict create]
        dict for {centre sboxes} $parts {
            lassign $centre x y
            if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
            set layers [lmap sbox $sboxes { bottom_layer $sbox }]
            dict set stacked $centre 1
            if {[lsort [lsearch -all -inline -not $layers ""]] ne {M4 M5 M6 M7 M8}} continue
            if {[dict exists $columns $x]} continue
            dict set columns $x [list $y [lmap sbox $sboxes {
                if {[$sbox isVia] ? [bottom_layer $sbox] eq "M8" : [[$sbox getTechLayer] getName] eq "M8"} continue
                set sbox
            }]]
        }
        # The column nearest the memory's pin side (west at R0, east at MY) is left to the wires that reach its
        # pins, when the net has another column over the memory.
        if {[dict size $columns] > 1} {
            set pin_edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
            set nearest [lindex [lsort -command [list apply {{edge a b} {
                expr {abs($a - $edge) < abs($b - $edge) ? -1 : 1}}} $pin_edge] [dict keys $columns]] 0]
            dict unset columns $nearest
        }
        foreach pin [memory_pins $inst [$net getName]] {
            lassign $pin px0 py0 px1 py1
            set under 0
            foreach strap $straps {
                if {[lindex $strap 0] <= $py0 && [lindex $strap 1] >= $py1} { set under 1 }
            }
            if {!$under} continue
            set y [expr {($py0 + $py1) / 2}]
            dict for {x column} $columns {
                if {$x < $px0 || $x > $px1 || [dict exists $stacked [list $x $y]]} continue
                lassign $column template_y sboxes
                set dy [expr {$y - $template_y}]
                foreach sbox $sboxes {
                    if {[$sbox isVia]} {
                        lassign [$sbox getViaXY] vx vy
                        odb::dbSBox_create $swire [via_of $sbox] $vx [expr {$vy + $dy}] [$sbox getWireShapeType]
                    } else {
                        odb::dbSBox_create $swire [$sbox getTechLayer] [$sbox xMin] [expr {[$sbox yMin] + $dy}] \
                            [$sbox xMax] [expr {[$sbox yMax] + $dy}] DRCFILL
                    }
                }
                incr added
            }
        }
    }
    puts "grid: [$net getName] $added stacks added on memory pins under their M8 straps"
}

# MEMORY STRAPS TO THE STRAP IN A WIDENED HALO
# On a widened side the M9 strap that covered the halo's edge lies whole inside the halo, where no rail or
# mesh strap reaches it any more. The memory's own M8 straps of that strap's net are carried over the halo to
# it and joined to it by a V8 array of the memory grid's kind (four rows, as many columns as fit); they end
# 0.2 um inside the strap's far edge, clear of the mesh straps that end on the site edge just beyond it. The
# memory then hangs on one more strap of that net (the free-list memory's VSS on two instead of one).
set halo_strap_inset [expr {round(0.2 * $dbu)}]
proc draw_memory_straps {inst net side template} {
    global m9_offset m9_pitch m9_width memory_mesh_width memory_mesh_pitch memory_mesh_offset memory_mesh_spacing dbu
    set box [$inst getBBox]
    set swire [lindex [$net getSWires] 0]
    set m8 [[ord::get_db_tech] findLayer M8]
    # The net's M9 strap over the memory (VSS straps at even steps from the first, VDD at odd)
    set step [expr {$m9_pitch / 2}]
    set first [expr {[$net getName] eq "VSS" ? 0 : 1}]
    set strap {}
    for {set k $first} {$m9_offset + $k * $step - $m9_width / 2 < [$box xMax] / double($dbu)} {incr k 2} {
        set centre [expr {round(($m9_offset + $k * $step) * $dbu)}]
        if {$centre + round($m9_width / 2 * $dbu) > [$box xMin]} { lappend strap $centre }
    }
    if {[llength $strap] != 1} { error "grid: [$inst getName] has [llength $strap] [$net getName] straps, expected one" }
    set half [expr {round($m9_width / 2 * $dbu)}]
    set x0 [expr {$side eq "west" ? [$box xMin] : $strap - $half}]
    set x1 [expr {$side eq "west" ? $strap + $half : [$box xMax]}]
    set half_width [expr {round($memory_mesh_width / 2 * $dbu)}]
    set centre [expr {$memory_mesh_offset + ([$net getName] eq "VSS" ? 0 : $memory_mesh_spacing + $memory_mesh_width)}]
    set straps {}
    for {} {($centre + $memory_mesh_width / 2) * $dbu <= [$box yMax] - [$box yMin]} {set centre [expr {$centre + $memory_mesh_pitch}]} {
        set y [expr {[$box yMin] + round($centre * $dbu)}]
        lappend straps [odb::dbSBox_create $swire $m8 $x0 [expr {$y - $half_width}] $x1 [expr {$y + $half_width}] STRIPE]
        odb::dbSBox_create $swire $template $strap $y STRIPE
    }
    return $straps
}
proc join_halo_strap {inst side strap} {
    global m9_offset m9_pitch memory_mesh_width dbu halo_strap_inset
    set block [ord::get_db_block]
    lassign $strap s0 s1
    set k [expr {round((($s0 + $s1) / 2.0 / $dbu - $m9_offset) / ($m9_pitch / 2))}]
    set net [$block findNet [expr {$k % 2 == 0 ? "VSS" : "VDD"}]]
    set swire [lindex [$net getSWires] 0]
    set box [$inst getBBox]
    set width [expr {round($memory_mesh_width * $dbu)}]
    # The memory grid's V8 array on its own straps, four rows of cuts, gives the via's rules
    set template ""
    set straps {}
    foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
            set via [$sbox getBlockVia]
            if {$template eq "" && $via ne "NULL" && [[$via getBottomLayer] getName] eq "M8" &&
                [[$via getViaParams] getNumCutRows] == 4} {
                set template $via
            }
        } elseif {[$sbox getWireShapeType] ne "DRCFILL" && [[$sbox getTechLayer] getName] eq "M8" &&
                  [$sbox getDY] == $width && [inside $sbox $box]} {
            lappend straps $sbox
        }
    }
    if {$template eq ""} { error "grid: no V8 array of four rows on the memories' straps" }
    if {![llength $straps]} {
        # A net with one M9 strap over the memory has no M8 strap there: the memory grid's straps of that net
        # are drawn from the halo's strap to the far edge of that one, with the memory grid's V8 array on it
        set straps [draw_memory_straps $inst $net $side $template]
    }
    set params [$template getViaParams]
    if {$side eq "west"} {
        set x0 [expr {$s0 + $halo_strap_inset}]
        set x1 $s1
    } else {
        set x0 $s0
        set x1 [expr {$s1 - $halo_strap_inset}]
    }
    set columns [expr {(($x1 - $x0) - [$params getXCutSize] - 2 * [$params getXTopEnclosure]) /
        ([$params getXCutSize] + [$params getXCutSpacing]) + 1}]
    set name [$template getName]_halo_$columns
    set via [$block findVia $name]
    if {$via eq "NULL"} {
        $params setNumCutCols $columns
        set via [odb::dbVia_create $block $name]
        $via setViaParams $params
    }
    foreach strap_box $straps {
        set y [expr {([$strap_box yMin] + [$strap_box yMax]) / 2}]
        if {$side eq "west"} {
            odb::dbSBox_create $swire [$strap_box getTechLayer] $x0 [$strap_box yMin] [$strap_box xMin] [$strap_box yMax] STRIPE
        } else {
            odb::dbSBox_create $swire [$strap_box getTechLayer] [$strap_box xMax] [$strap_box yMin] $x1 [$strap_box yMax] STRIPE
        }
        odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] $y STRIPE
    }
    return [llength $straps]
}
set joined 0
dict for {name sides} $memory_halo {
    lassign $sides west east west_strap east_strap
    set inst [$block findInst $name]
    if {[llength $west_strap]} { incr joined [join_halo_strap $inst west $west_strap] }
    if {[llength $east_strap]} { incr joined [join_halo_strap $inst east $east_strap] }
}
puts "grid: $joined memory straps carried over a widened halo to its M9 strap"

# ONE V8 ARRAY PER CROSSING
# Where a rail lies under its own net's M8 strap, its stack and the strap's V8 array meet at the same M9
# crossing, and cuts of two arrays at different offsets break the deck's V8 spacing (G4). There the stack
# ends on the strap: its own V8 cuts go. A stack's V8 via that is not inside the array's outline would mean
# a rail and an M8 strap ending inside an M9 strap's width, which the memory halos rule out (MEMORY HALOS):
# the grid stops there. A V8 array has more than one row of cuts; a stack's V8 via has one.
proc clear_v8_crossings {net} {
    set arrays [dict create]
    set stacks {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set centre [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
            if {![$sbox isVia]} continue
            set via [$sbox getBlockVia]
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M8"} continue
            set row [expr {round([lindex $centre 1] / 10.0)}]
            if {[[$via getViaParams] getNumCutRows] > 1} {
                dict lappend arrays $row [list [$sbox xMin] [$sbox xMax]]
            } else {
                lappend stacks [list $sbox $row $centre]
            }
        }
    }
    set cut 0
    foreach entry $stacks {
        lassign $entry sbox row centre
        if {![dict exists $arrays $row]} continue
        foreach span [dict get $arrays $row] {
            lassign $span x0 x1
            if {[$sbox xMax] <= $x0 || [$sbox xMin] >= $x1} continue
            if {[$sbox xMin] < $x0 || [$sbox xMax] > $x1} {
                error [format "grid: %s stack at (%.3f, %.3f) um partly under a V8 array: a rail ends inside an M9 strap" \
                    [$net getName] [expr {[lindex $centre 0] / double($::dbu)}] [expr {[lindex $centre 1] / double($::dbu)}]]
            }
            odb::dbSBox_destroy $sbox
            incr cut
            break
        }
    }
    puts "grid: [$net getName] V8 arrays in [dict size $arrays] rows; $cut stacks end on their M8 strap"
}

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    clear_narrow_memory_stacks $net
    add_stacks_under_memory_straps $net
    clear_v8_crossings $net
}
