# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 along the rows; a mesh of horizontal straps on M8 and upright straps on M9, joined to
# each other where they cross and to the rails by via stacks under the M9 straps. The cut pitch keeps the
# stacked V6 to V8 cuts at the deck's spacing. The bumps feed the M9 straps at points 50 um apart; without
# the M8 straps the current between two bump columns ran through the M2 rails, and the static drop with
# those feeds was 15% on VDD and 13% on VSS at the northern memories.
set strap_width 1.6
set strap_pitch 10.8
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]
set stack_cut_pitch 0.114
# A stack under a strap is as wide as the strap unless its columns are bounded, and its M5 and M7 landing pads
# then break the deck's maximum widths (480 and 640 nm). Four columns give pads of 366 nm on M5 and 374 nm on
# M7; five would make the M5 pad 480 nm, an even multiple of its minimum width. Each stack narrows to a single
# V5 cut in any case.
set stack_columns 4

define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -spacing $strap_spacing -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $stack_cut_pitch -max_columns $stack_columns

# The M8 straps and their vias to M9 form a grid of their own, over the same M9 straps: in the core grid the
# rails' next layer up would be M8, which runs parallel to them, and the grid builder then finds every rail
# between two M8 straps unconnected (PDN-0178, PDN-0179), though the stacks join the rails to M9.
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width $strap_width -pitch $strap_pitch -spacing $strap_spacing -offset 2.0
add_pdn_stripe -grid mesh -layer M9 -width $strap_width -pitch $strap_pitch -spacing $strap_spacing -offset 2.0
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch $stack_cut_pitch

# MACRO GRID
# Every memory stands upright (R0 or MY), with horizontal M4 supply pins that the M9 straps cross; stacks join
# them. The floorplan check fails on a memory in any other orientation.
define_pdn_grid -name memories -voltage_domains CORE -macro -orient {R0 MY} -halo $halo -default
add_pdn_connect -grid memories -layers {M4 M9} -cut_pitch $stack_cut_pitch -max_columns $stack_columns

pdngen

# STACKS THROUGH THE M8 STRAPS
# The core grid's stacks from the rails and the memory grid's stacks from the memories' pins reach M9 through
# M8 wherever an M9 strap of their net runs. The M8 straps belong to the mesh grid, which the other grids don't
# see. Where an M8 strap of the other net crosses, a stack's M8 pads and fill patches would short the nets:
# the stack stops below M8 (its V7 and V8 cuts and its M8 patches go). Where an M8 strap of its own net crosses, the mesh's own V8 array joins
# strap to strap, and the stack's V8 cuts would land on it (V8.S.1-2, V8.W.1 in the deck): they go too.
proc grid_m8_bands {net} {
    set bands {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M8" || [$box getWireShapeType] ne "STRIPE"} continue
            lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $bands
}
proc grid_via_name {box} {
    set via [$box getTechVia]
    if {$via eq "NULL"} { set via [$box getBlockVia] }
    return [$via getName]
}
proc grid_overlaps {box bands keep} {
    foreach band $bands {
        lassign $band x0 y0 x1 y1
        if {[$box xMax] + $keep > $x0 && [$box xMin] - $keep < $x1 &&
            [$box yMax] + $keep > $y0 && [$box yMin] - $keep < $y1} {
            return 1
        }
    }
    return 0
}
set grid_block [ord::get_db_block]
set grid_keep [expr {round(0.1 * [$grid_block getDbUnitsPerMicron])}]
set grid_crossed 0
set grid_doubled 0
foreach {name other} {VDD VSS VSS VDD} {
    set own_bands [grid_m8_bands [$grid_block findNet $name]]
    set other_bands [grid_m8_bands [$grid_block findNet $other]]
    set doomed {}
    foreach swire [[$grid_block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                # the stacks' fill patches on M8
                if {[[$box getTechLayer] getName] eq "M8" && [$box getWireShapeType] eq "DRCFILL" &&
                    [grid_overlaps $box $other_bands $grid_keep]} {
                    lappend doomed $box
                    incr grid_crossed
                }
                continue
            }
            set via [grid_via_name $box]
            set lower [string match -nocase *7_8_* $via]
            set upper [string match -nocase *8_9_* $via]
            if {!$lower && !$upper} continue
            if {[grid_overlaps $box $other_bands $grid_keep]} {
                lappend doomed $box
                incr grid_crossed
            } elseif {$upper && ![string match *_14_14_* $via] && [grid_overlaps $box $own_bands 0]} {
                lappend doomed $box
                incr grid_doubled
            }
        }
    }
    foreach box $doomed { odb::dbSBox_destroy $box }
}
puts "grid: $grid_crossed stack cuts and patches removed under the other net's M8 straps, $grid_doubled cuts under their own"
