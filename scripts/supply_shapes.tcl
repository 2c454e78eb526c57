# SUPPLY SHAPES OF A LAYOUT
# Writes every shape and connection of the supply nets of a layout, one per line, for
# scripts/compare_supply.py (make eco-check-supply). The supply nets are found by their signal type (POWER,
# GROUND). For each: its ports' shapes, its special wires and vias on every layer, any regular wiring
# (segments and vias), the definition of every via those shapes use (each box on its layer, relative to the
# via's origin), and the supply pins of every instance with the net each connects to. Lines:
#   net NET TYPE
#   port NET PORT LAYER xlo ylo xhi yhi
#   swire NET LAYER WIRETYPE SHAPE xlo ylo xhi yhi
#   svia NET CUTLAYER WIRETYPE SHAPE VIA x y
#   wire NET LAYER xlo ylo xhi yhi
#   via NET CUTLAYER VIA x y
#   viadef VIA LAYER xlo ylo xhi yhi
#   pin INSTANCE MASTER PIN NET|-   (every POWER or GROUND pin of every instance)
# Coordinates in database units. Exit 0: written; 2: a layout that cannot be read, no supply net, or an error
# of the script (a check that cannot run fails).
# Usage: KIT=... SUPPLY_DEF=layout.def | SUPPLY_DB=layout.odb SUPPLY_DUMP=out.txt laypnr -exit scripts/supply_shapes.tcl
source [file join [file dirname [info script]] spare_lib.tcl]

# A via's name and its cut layer (the layer of type CUT among its boxes); its boxes go to the definitions
proc via_of {tech_via block_via} {
    set via [expr {$tech_via ne "NULL" ? $tech_via : $block_via}]
    if {$via eq "NULL"} { error "a via with neither a technology nor a block via" }
    set name [$via getName]
    if {![dict exists $::via_defs $name]} {
        set cut ""
        set boxes {}
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getType] eq "CUT"} { set cut [$layer getName] }
            lappend boxes "viadef $name [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
        if {$cut eq ""} { error "via $name has no cut box" }
        dict set ::via_defs $name [list $cut $boxes]
    }
    return [list $name [lindex [dict get $::via_defs $name] 0]]
}

proc main {} {
    set database [expr {[info exists ::env(SUPPLY_DB)] && $::env(SUPPLY_DB) ne ""}]
    set layout [expr {$database ? $::env(SUPPLY_DB) : $::env(SUPPLY_DEF)}]
    set block [expr {$database ? [spare_read_database $layout] : [spare_read_layout $layout]}]
    set out [open $::env(SUPPLY_DUMP) w]
    set ::via_defs [dict create]
    set supplies {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} { lappend supplies $net }
    }
    if {[llength $supplies] == 0} { error "no net of signal type POWER or GROUND in $layout" }
    set lines 0
    foreach net $supplies {
        set name [$net getName]
        puts $out "net $name [$net getSigType]"
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    puts $out "port $name [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
                    incr lines
                }
            }
        }
        foreach swire [$net getSWires] {
            set type [$swire getWireType]
            foreach box [$swire getWires] {
                set shape [$box getWireShapeType]
                if {[$box isVia]} {
                    lassign [via_of [$box getTechVia] [$box getBlockVia]] via cut
                    lassign [$box getViaXY] x y
                    puts $out "svia $name $cut $type $shape $via $x $y"
                } else {
                    puts $out "swire $name [[$box getTechLayer] getName] $type $shape [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
                }
                incr lines
            }
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set shapes [odb::dbWireShapeItr]
            set shape [odb::dbShape]
            $shapes begin $wire
            while {[$shapes next $shape]} {
                if {[$shape isVia]} {
                    lassign [via_of [$shape getTechVia] [$shape getVia]] via cut
                    lassign [$shape getViaXY] x y
                    puts $out "via $name $cut $via $x $y"
                } else {
                    puts $out "wire $name [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
                }
                incr lines
            }
        }
    }
    dict for {via entry} $::via_defs {
        foreach line [lindex $entry 1] { puts $out $line }
    }
    set pins 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            puts $out "pin [$inst getName] $master [$mterm getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
            incr pins
        }
    }
    close $out
    puts "supply_shapes: $layout: [llength $supplies] supply nets ([join [lmap net $supplies {$net getName}] {, }]),\
        $lines shapes, [dict size $::via_defs] via definitions, $pins instance supply pins, in $::env(SUPPLY_DUMP)"
}

if {[catch main message]} {
    puts "supply_shapes: FAIL, cannot run: $message"
    exit 2
}
exit 0
