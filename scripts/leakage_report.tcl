# Leakage of the final layout at the typical corner (REPORT_CORNERS=typical), by the groups of report_power
# (sequential, combinational, clock, macro) and in total, and the standard cells' share by Vt. Leakage does
# not depend on activity or wires, so the database is read without parasitics. Prints one line per group
# ("leakage GROUP X mW") and "leakage total X mW".
source flow/setup.tcl
read_db $build/$::env(REPORT_STAGE).odb
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set corner [lindex $corners 0]
sta::with_output_to_variable text { report_power -scene $corner -digits 6 }
set found 0
foreach line [split $text \n] {
    # Group Internal Switching Leakage Total Percent
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)} \
            $line -> group internal switching leakage]} {
        puts [format "leakage %s %.4f mW" [string tolower $group] [expr {1e3 * $leakage}]]
        if {$group eq "Total"} { set found 1 }
    }
}
if {!$found} {
    puts "leakage: FAIL no Total line in report_power"
    puts $text
    exit 1
}
# Leakage of the standard cells by Vt (taps and fillers aside), from each instance's power
set slvt {}
set lvt {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master] || [string match FILLER* $master]} continue
    if {[string match *_SL $master]} { lappend slvt [$inst getName] } elseif {[string match *_L $master]} { lappend lvt [$inst getName] }
}
foreach {label names} [list slvt $slvt lvt $lvt] {
    set sum 0.0
    sta::with_output_to_variable json { report_power -scene $corner -format json -instances [get_cells $names] }
    foreach {match value} [regexp -all -inline {"leakage": *([-0-9.eE+]+)} $json] {
        set sum [expr {$sum + $value}]
    }
    puts [format "leakage cells %s %d cells %.4f mW" $label [llength $names] [expr {1e3 * $sum}]]
}
