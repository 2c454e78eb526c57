source flow/setup.tcl
source flow/settings.tcl
load_design netlist

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

# AREA
# Standard cells are counted as they will be after the scan swap, each flop at its scan twin's area.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set twin_master [[ord::get_db] findMaster $twin]
        set area [expr {[um [$twin_master getWidth]] * [um [$twin_master getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# OUTLINE
# The fixed outline on the site grid. The utilization it gives is reported, and the floorplan check holds it.
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set core_width [expr {round($die_width / $site_width) * $site_width}]
set core_height [expr {round($die_height / $row_height) * $row_height}]
if {abs($core_width - $die_width) > 1e-6 || abs($core_height - $die_height) > 1e-6} {
    error [format "floorplan: outline %.3f x %.3f um is off the site grid" $die_width $die_height]
}
puts [format "floorplan: cells %.0f um2 after scan, macros %.0f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -die_area [list 0 0 $core_width $core_height] \
    -core_area [list 0 0 $core_width $core_height] -site asap7sc7p5t
source $kit/openRoad/make_tracks.tcl

# MACROS BY ROLE
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict lappend memories [[$inst getMaster] getName] [$inst getName]
    }
}
foreach {master count} {fakeram_256x64 16 fakeram7_64x256 4 fakeram7_256x32 1} {
    set found [expr {[dict exists $memories $master] ? [llength [dict get $memories $master]] : 0}]
    if {$found != $count} {
        error "floorplan: $found instances of $master, expected $count"
    }
}
foreach master [dict keys $memories] {
    if {$master ni {fakeram_256x64 fakeram7_64x256 fakeram7_256x32}} {
        error "floorplan: unexpected memory $master"
    }
}

# Count banks: the two macros of each bank share the wrapper's parent instance
set banks {}
foreach name [lsort -dictionary [dict get $memories fakeram_256x64]] {
    dict lappend banks [join [lrange [split $name .] 0 end-2] .] $name
}
if {[dict size $banks] != 8} {
    error "floorplan: [dict size $banks] count banks found, expected 8 pairs"
}
set table [lsort -dictionary [dict get $memories fakeram7_64x256]]
set free_list [dict get $memories fakeram7_256x32]

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    list [um [$master getWidth]] [um [$master getHeight]]
}
lassign [master_size fakeram_256x64] count_width count_height
lassign [master_size fakeram7_64x256] table_width table_height
lassign [master_size fakeram7_256x32] free_width free_height

# Macro rows step on the M4 track pitch, so that pins stay on tracks and gaps never shrink below the halos.
set track [expr {2 * 0.024}]
proc snap_down {value} { expr {floor($value / $::track + 1e-9) * $::track} }
proc snap_up {value} { expr {ceil($value / $::track - 1e-9) * $::track} }

# The macros' pins lie on their west edge (R0); MY turns them east.
proc place_memory {name x y orientation} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# COPY TABLE: two columns flush with the east edge, pins facing a channel between them
set table_span [expr {2 * $table_width + $table_channel}]
set table_west [expr {$core_width - $table_span}]
set table_east [expr {$core_width - $table_width}]

# COUNT BANKS: rows of three from the north edge, each bank two macros facing its channel
set bank_width [expr {2 * $count_width + $bank_channel}]
set bank_pitch [expr {$bank_width + 2 * $halo}]
set row_pitch [expr {$count_height + 2 * $halo + $row_channel}]
set banks_east [expr {$table_west - 2 * $halo - $east_channel}]
set banks_west [expr {$banks_east - $banks_per_row * $bank_pitch + 2 * $halo}]
set west_strip [expr {$banks_west - $halo}]
if {$west_strip < $min_west_strip} {
    error [format "floorplan: west strip of %.1f um, less than %.1f" $west_strip $min_west_strip]
}

set row_y [list [snap_down [expr {$core_height - $count_height}]]]
while {[llength $row_y] * $banks_per_row < [dict size $banks]} {
    lappend row_y [snap_down [expr {[lindex $row_y end] - $row_pitch}]]
}
set index 0
foreach bank [dict keys $banks] {
    set row [expr {$index / $banks_per_row}]
    set column [expr {$index % $banks_per_row}]
    set x [expr {$banks_west + $column * $bank_pitch}]
    set y [lindex $row_y $row]
    lassign [dict get $banks $bank] first second
    place_memory $first $x $y MY
    place_memory $second [expr {$x + $count_width + $bank_channel}] $y R0
    incr index
}
set banks_south [lindex $row_y end]

# Row channels carry the wires that cross the bank field east to west on M2 and M4; the global routes
# overflowed where they meet the banks' channels, so cells fill at most part of them.
for {set row 1} {$row < [llength $row_y]} {incr row} {
    set channel_south [expr {[lindex $row_y $row] + $count_height + $halo}]
    set channel_north [expr {[lindex $row_y [expr {$row - 1}]] - $halo}]
    create_blockage -region [list [expr {$banks_west - $halo}] $channel_south [expr {$banks_east + $halo}] $channel_north] \
        -max_density $row_channel_density
}

# Copy table columns start at the south edge of the lowest bank row
set table_south $banks_south
foreach {name x y orientation} [list \
        [lindex $table 0] $table_west $table_south MY \
        [lindex $table 1] $table_west [snap_up [expr {$table_south + $table_height + 2 * $halo}]] MY \
        [lindex $table 2] $table_east $table_south R0 \
        [lindex $table 3] $table_east [snap_up [expr {$table_south + $table_height + 2 * $halo}]] R0] {
    place_memory $name $x $y $orientation
}

# FREE LIST: upright (turned on its side, its pin row falls between two M4 tracks and the router finds no
# access to it), in the first bank place of the lowest row that no bank takes, next to the copy table and above
# the break unit in the south band; at the south edge below the middle bank if every place is taken.
set slots [expr {[llength $row_y] * $banks_per_row}]
if {[dict size $banks] < $slots} {
    set column [expr {[dict size $banks] % $banks_per_row}]
    set middle [expr {$banks_west + $column * $bank_pitch + $bank_width / 2.0}]
    place_memory $free_list [snap_down [expr {$middle - $free_width / 2.0}]] $banks_south R0
} else {
    set middle [expr {$banks_west + $bank_pitch + $bank_width / 2.0}]
    place_memory $free_list [snap_down [expr {$middle - $free_width / 2.0}]] 0 R0
}

# Every macro inside the core, and no two with their halos overlapping
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set outline [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    lassign $outline x0 y0 x1 y1
    if {$x0 < 0 || $y0 < 0 || $x1 > $core_width + 1e-6 || $y1 > $core_height + 1e-6} {
        error "floorplan: [$inst getName] at {$outline} leaves the core"
    }
    foreach {other other_outline} $placed {
        lassign $other_outline ox0 oy0 ox1 oy1
        if {$x0 < $ox1 + 2 * $halo - 1e-6 && $ox0 < $x1 + 2 * $halo - 1e-6 &&
            $y0 < $oy1 + 2 * $halo - 1e-6 && $oy0 < $y1 + 2 * $halo - 1e-6} {
            error "floorplan: [$inst getName] at {$outline} and $other at {$other_outline} overlap with their halos"
        }
    }
    lappend placed [$inst getName] $outline
}
puts [format "floorplan: west strip %.1f um, banks x %.1f-%.1f, copy table x %.1f-%.1f, south band %.1f um" \
    $west_strip $banks_west $banks_east $table_west $core_width $banks_south]

# ROWS, TAPS AND POWER GRID
# The rails follow the rows, and the rows end at each memory's halo, which the grid widens where an M9 strap
# would cover its edge (rule G4); so the grid script sets the halos, cuts the rows and places the taps.
source flow/grid.tcl

# PINS
source flow/pins.tcl

save_stage 2_floorplan
