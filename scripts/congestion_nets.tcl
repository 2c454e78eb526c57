# NETS AT THE CROWDED GCELL EDGES
# Reads a stage's database and the global router's congestion report, and for each gcell edge whose usage
# exceeds its adjusted capacity lists the nets that cross it, each classed by what it joins: a memory pin
# ('memory'), a spare cell ('spare'), or logic only ('logic'), with the span of its pins and whether the span
# (pins of memories at their pin shapes, cells at their centres) reaches past the edge's region in the direction of the congestion ('through') or ends near it ('local').
# Used to judge each global-route attempt (runs/routing_closure.rst). Inputs: CONGESTION_DB, CONGESTION_RPT.
read_db $::env(CONGESTION_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

set report [open $::env(CONGESTION_RPT)]
set text [read $report]
close $report

set entries [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end]
set over 0
foreach entry $entries {
    if {![regexp {capacity:(\d+) usage:(\d+)} $entry -> capacity usage]} {
        error "congestion_nets: an entry without capacity and usage"
    }
    if {$usage <= $capacity} continue
    incr over
    if {![regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $entry -> x0 y0 x1 y1]} {
        error "congestion_nets: an entry without a box"
    }
    set kind [string trim [lindex [split $entry \n] 0]]
    set vertical [string match Vertical* $kind]
    puts [format "edge %s at (%.2f %.2f)-(%.2f %.2f): usage %d, capacity %d" $kind $x0 $y0 $x1 $y1 $usage $capacity]
    set counts [dict create]
    foreach name [regexp -all -inline {net:\S+} $entry] {
        set name [string range $name 4 end]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            # A report of the first route read on a later database: repair may have removed the net
            puts [format "  %-12s not in this database" $name]
            dict incr counts "not found"
            continue
        }
        set class logic
        set xs {}
        set ys {}
        set driver ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} { set class memory }
            if {$class ne "memory" && [string match spare_* [$inst getName]]} { set class spare }
            set box [expr {[$master isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
            lappend xs [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            lappend ys [um [expr {([$box yMin] + [$box yMax]) / 2}]]
            if {[$iterm isOutputSignal]} { set driver [$inst getName] }
        }
        set xs [lsort -real $xs]
        set ys [lsort -real $ys]
        # Span along the congestion's direction: a vertical edge is crossed by wires that run north-south
        if {$vertical} {
            set span [expr {[lindex $ys end] - [lindex $ys 0]}]
        } else {
            set span [expr {[lindex $xs end] - [lindex $xs 0]}]
        }
        set reach [expr {$span > 20.0 ? "through" : "local"}]
        dict incr counts "$class $reach"
        puts [format "  %-12s %-8s %-7s span %6.1f um  x %6.1f-%6.1f y %6.1f-%6.1f  driver %s" $name $class $reach \
            $span [lindex $xs 0] [lindex $xs end] [lindex $ys 0] [lindex $ys end] $driver]
    }
    puts "  classes: $counts"
}
puts "congestion_nets: $over edges over the adjusted capacity"
