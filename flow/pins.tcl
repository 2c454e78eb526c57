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

# PLACES
# Every signal pin stands where release 1.1 placed it and release 1.2 kept it: the pin table flow/pins.csv,
# written by scripts/pin_table.py from release 1.2's hand-off LEF, gives each pin's layer and rectangle.
# Release 1.1 derived them from the groups' edges and regions in flow/settings.tcl (west below the lowest bank
# row, east below and above the copy table, north, south, the clock corner), with no pin over an M9 strap
# on the north and south edges; the table keeps them for chips built against those views. Each pin is
# checked against its group's edge and region here, and every port must have a row and every row a port.
set pin_file [open flow/pins.csv]
set pin_rows [dict create]
foreach line [split [read $pin_file] \n] {
    if {$line eq "" || [string index $line 0] eq "#" || [string match name,* $line]} continue
    set fields [split $line ,]
    if {[llength $fields] != 6} { error "pins: cannot read '$line' in flow/pins.csv" }
    dict set pin_rows [lindex $fields 0] [lrange $fields 1 end]
}
close $pin_file

set table_top [um [[[$block findInst [lindex $table end]] getBBox] yMax]]
set region_of_edge [list \
    west_low  [list left 0 [expr {$banks_south + $count_height}]] \
    east_low  [list right 0 [expr {$table_south - $halo}]] \
    east_high [list right [expr {$table_top + $halo}] $core_height] \
    north     [list top 0 $core_width] \
    south     [list bottom 0 $core_width] \
    corner    [list bottom 0 $clock_corner]]

set placed 0
dict for {edge names} $ports_of_edge {
    lassign [dict get $region_of_edge $edge] side low high
    foreach name $names {
        if {![dict exists $pin_rows $name]} { error "pins: port $name has no row in flow/pins.csv" }
        lassign [dict get $pin_rows $name] layer x0 y0 x1 y1
        set on_side [switch $side {
            left   { expr {$x0 == 0} }
            right  { expr {abs($x1 - $core_width) < 1e-6} }
            bottom { expr {$y0 == 0} }
            top    { expr {abs($y1 - $core_height) < 1e-6} }
        }]
        # The pin's centre along the edge within the region, as place_pins placed release 1.1's
        set along [expr {$side in {left right} ? ($y0 + $y1) / 2.0 : ($x0 + $x1) / 2.0}]
        if {!$on_side || $along < $low - 1e-6 || $along > $high + 1e-6} {
            error "pins: $name at {$x0 $y0 $x1 $y1} lies outside its region ($edge: $side $low-$high)"
        }
        # The rectangle as it stands, in database units (place_pin takes a centre and a size, which rounds
        # an odd size across the die's edge)
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        if {$tech_layer eq "NULL"} { error "pins: no layer $layer for $name" }
        set bterm [$block findBTerm $name]
        foreach old [$bterm getBPins] { odb::dbBPin_destroy $old }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $tech_layer [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
        $bpin setPlacementStatus PLACED
        dict unset pin_rows $name
        incr placed
    }
}
if {[dict size $pin_rows]} { error "pins: flow/pins.csv has rows for no port: [dict keys $pin_rows]" }
puts "pins: $placed pins placed from flow/pins.csv"
