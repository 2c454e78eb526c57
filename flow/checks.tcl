source flow/setup.tcl
set stage $::env(CHECK_STAGE)
set mode $::env(CHECK_MODE)
set failures {}

read_db $build/$stage.odb
set_dont_use $dont_use_cells
source_parasitics
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS THAT MATCH NOTHING
# While the mode's constraints are read, a query that finds nothing is recorded, unless it was asked to be
# quiet.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query checked_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [checked_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::failures "constraint matches nothing: QUERY $args"
        }
        return $found
    }]
}
read_sdc constraints/$mode.sdc
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename checked_$query $query
}

# UNCONSTRAINED ENDPOINTS
estimate_parasitics -placement
sta::with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
foreach line [split $unconstrained "\n"] {
    if {[string trim $line] ne ""} {
        lappend failures "unconstrained: [string trim $line]"
    }
}

# MACROS
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name leaves the core"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend failures "macro $name overlaps $other"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[catch {check_placement -verbose} message]} {
    lappend failures "placement: $message"
}

# SUPPLIES
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
            incr floating
            if {$floating <= 10} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on its supply net"
            }
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "power grid $net: $message"
    }
}

# VT MIX
# SLVT comes only from timing repair, at most the specification's quarter of the cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
    incr cells
    if {[string match *_SL $master]} { incr slvt }
}
if {$slvt > 0.25 * $cells} {
    lappend failures [format "SLVT on %.1f%% of %d cells" [expr {100.0 * $slvt / $cells}] $cells]
}

# VERDICT
foreach failure [lrange $failures 0 49] {
    puts "CHECK FAIL $stage $mode: $failure"
}
if {[llength $failures]} {
    puts "checks: $stage in $mode: [llength $failures] failures"
    exit 1
}
puts "checks: $stage in $mode: constraints, endpoints, macros and supplies pass"
