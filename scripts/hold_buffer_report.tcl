# Hold buffers of a stage by the class of endpoint they pad: scan input, memory input, output port or other
# data input, with their count and area. A hold buffer is named hold* by repair; it is classed by the pins that
# its chain of hold buffers ends on.
source flow/setup.tcl
read_db $build/$::env(REPORT_STAGE).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set classes {scan memory port other}
foreach class $classes {
    set count($class) 0
    set area($class) 0.0
    set members($class) {}
}
proc pin_class {iterm} {
    if {[[[$iterm getInst] getMaster] isBlock]} { return memory }
    if {[[$iterm getMTerm] getName] eq "SI"} { return scan }
    return other
}
set total 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    incr total
    set ends {}
    set frontier [list $inst]
    while {[llength $frontier]} {
        set next {}
        foreach buffer $frontier {
            set net [[$buffer findITerm Y] getNet]
            if {$net eq "NULL"} continue
            if {[llength [$net getBTerms]]} { lappend ends port }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[string match hold* [[$iterm getInst] getName]]} {
                    lappend next [$iterm getInst]
                } else {
                    lappend ends [pin_class $iterm]
                }
            }
        }
        set frontier $next
    }
    set class other
    foreach candidate {scan memory port} {
        if {$candidate in $ends} {
            set class $candidate
            break
        }
    }
    incr count($class)
    lappend members($class) [$inst getName]
    set master [$inst getMaster]
    set area($class) [expr {$area($class) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller] && ![string match TAPCELL* [$master getName]]} { incr cells }
}
source_parasitics
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc total_power {names} {
    if {![llength $names]} { return 0.0 }
    set data [sta::with_output_to_variable text \
        [list report_power -scene slow -format json -instances [get_cells $names]]]
    set sum 0.0
    foreach {match value} [regexp -all -inline {"total": *([-0-9.eE+]+)} $text] {
        set sum [expr {$sum + $value}]
    }
    return $sum
}
puts [format "hold buffers %s: %d of %d cells" $::env(REPORT_STAGE) $total $cells]
foreach class $classes {
    puts [format "  %-7s %6d buffers %8.1f um2 %8.3f mW" $class $count($class) $area($class) \
        [expr {1e3 * [total_power $members($class)]}]]
}
