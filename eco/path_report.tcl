# The worst path through the spare cells that release 1.4 uses, on the ECO'd layout's extraction, in one mode
# (REPORT_MODE) at one corner (REPORT_CORNERS: setup at slow and typical, hold at every corner), one session
# each, as sign-off times them. Every path through the change passes an output of a used spare (a gate's Y
# or a flop's QN), and the existing nets that the ECO routed anew carry paths of the start that their new
# wires may move: the report takes the outputs of the used spares (the list that the ECO stage writes,
# $REPORT_DIR/spares_used.csv) and the drivers of the routed nets ($REPORT_DIR/routed_nets.txt), tie cells
# aside. Writes $REPORT_DIR/8_eco_change_MODE_CORNER_CHECK.rpt and prints one line per check.
source flow/setup.tcl
read_db $build/8_eco.odb
source_parasitics
set ::clock_tree_built 1
set mode $::env(REPORT_MODE)
set corner [lindex $corners 0]
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $build/8_eco.spef

set pins {}
set handle [open $::env(REPORT_DIR)/spares_used.csv]
foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#" || $line eq "instance,master,pin,net"} continue
    lassign [split $line ,] instance master pin net
    if {$pin in {Y QN}} { lappend pins [get_pins $instance/$pin] }
}
close $handle
set spare_outputs [llength $pins]
set handle [open $::env(REPORT_DIR)/routed_nets.txt]
set routed 0
foreach name [split [string trim [read $handle]] \n] {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        puts "change: FAIL routed net $name is not in the layout"
        exit 1
    }
    incr routed
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {![string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend pins $pin
        }
    }
}
close $handle
set pins [lsort -unique $pins]
if {![llength $pins]} {
    puts "change: FAIL no used spare in $::env(REPORT_DIR)/spares_used.csv"
    exit 1
}
set checks [expr {$corner eq "fast" ? {min} : {max min}}]
foreach check $checks {
    set name [dict get {max setup min hold} $check]
    report_checks -through $pins -path_delay $check -corner $corner -format full_clock_expanded -digits 1 \
        > $::env(REPORT_DIR)/8_eco_change_${mode}_${corner}_$name.rpt
    set path [lindex [find_timing_paths -through $pins -path_delay $check -corner $corner -sort_by_slack] 0]
    if {$path eq ""} {
        puts "change $mode $corner $name: FAIL no path through the used spares"
        exit 1
    }
    puts [format "change %s %s %s: slack %.1f ps, from %s to %s (%d pins: %d spare outputs, drivers of %d routed nets)" \
        $mode $corner $name [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]] \
        [get_full_name [$path endpoint]] [llength $pins] $spare_outputs $routed]
}
