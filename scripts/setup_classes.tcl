source flow/setup.tcl
source flow/settings.tcl

# Setup ends under the aim at SS, by class and by unit, on one stage's database in the functional mode
# (constraints/func.sdc: OCV, uncertainty, scan flops and clock gates in, scan_en and test_mode held at 0).
# REPORT_STAGE names the stage; its wires are estimated as the stage itself estimates them: from placement
# up to the clock tree, from a fresh global route after it (6_1_global and 6_2_recover). The worst path to
# each end under setup_margin (settings.tcl) is classed by where it starts and ends:
#   reset           from core_rst_n or cfg_rst_n
#   input           from another input port
#   output          to an output port
#   memory output   from a memory's output pin to a register or clock gate
#   memory input    from a register to a memory's input pin
#   count loop      register to register inside one count bank (u_count_side.g_bank[i].u_bank)
#   copy compare    register to register with either end in the copy table (u_copy_table)
#   clock gate      register to a clock gate's enable
#   register        any other register-to-register path
# The unit is the end's hierarchy, two levels deep under u_count_side, one elsewhere; a clock gate's end
# takes the unit of its start. Writes REPORT_DIR/<stage>_setup_classes.csv (every end under the aim) and
# REPORT_DIR/<stage>_setup_classes.rpt (the worst path of each class in full), and prints the count and worst
# slack by class and by unit.
set stage $::env(REPORT_STAGE)
read_db $build/$stage.odb
set_dont_use $dont_use_cells
source_parasitics
set block [ord::get_db_block]
if {$stage ne "4_place"} { set ::clock_tree_built 1 }
read_sdc constraints/func.sdc
if {$stage ne "4_place"} { set_propagated_clock [all_clocks] }
if {$stage in {4_place 5_cts}} {
    estimate_parasitics -placement
} else {
    global_route_layers
    global_route -congestion_iterations 100
    estimate_parasitics -global_routing
}

proc unit_of {name} {
    set parts [split [string map {"\\" ""} $name] .]
    if {[llength $parts] < 2} { return top }
    if {[lindex $parts 0] eq "u_count_side" && [llength $parts] > 2} {
        return [join [lrange $parts 0 1] .]
    }
    return [lindex $parts 0]
}

proc is_memory_pin {pin_name} {
    global block
    set slash [string last / $pin_name]
    if {$slash < 0} { return 0 }
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { return 0 }
    return [string match fakeram* [[$inst getMaster] getName]]
}

proc path_class {start end} {
    set start_port [expr {[string first / $start] < 0}]
    set end_port [expr {[string first / $end] < 0}]
    if {$start in {core_rst_n cfg_rst_n}} { return reset }
    if {$start_port} { return input }
    if {$end_port} { return output }
    if {[is_memory_pin $start]} { return "memory output" }
    if {[is_memory_pin $end]} { return "memory input" }
    if {[string match */ENA $end] && [string match clockgate* $end]} { return "clock gate" }
    set start_unit [unit_of $start]
    if {[string match u_count_side.g_bank* $start_unit] && $start_unit eq [unit_of $end]} { return "count loop" }
    if {[unit_of $start] eq "u_copy_table" || [unit_of $end] eq "u_copy_table"} { return "copy compare" }
    return register
}

set aim $setup_margin
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $aim -sort_by_slack]
set csv [open $::env(REPORT_DIR)/${stage}_setup_classes.csv w]
puts $csv "# Setup ends under the aim of $aim ps at SS, func mode, stage $stage (scripts/setup_classes.tcl)"
puts $csv "slack_ps,class,unit,endpoint,startpoint"
set by_class {}
set by_unit {}
set worst_end {}
set count 0
foreach path $paths {
    if {[$path is_unconstrained]} continue
    set end [get_full_name [$path pin]]
    set start [get_full_name [$path startpoint]]
    set slack [expr {[sta::time_sta_ui [$path slack]]}]
    set class [path_class $start $end]
    set unit [unit_of $end]
    if {$class eq "clock gate" || [string first / $end] < 0} { set unit [unit_of $start] }
    puts $csv [format "%.1f,%s,%s,%s,%s" $slack $class $unit $end $start]
    foreach {table key} [list by_class $class by_unit $unit] {
        if {![dict exists [set $table] $key]} { dict set $table $key [list 0 $slack 0] }
        lassign [dict get [set $table] $key] n worst under_zero
        incr n
        if {$slack < $worst} { set worst $slack }
        if {$slack < 0} { incr under_zero }
        dict set $table $key [list $n $worst $under_zero]
    }
    if {![dict exists $worst_end $class]} { dict set worst_end $class $end }
    incr count
}
close $csv
set rpt $::env(REPORT_DIR)/${stage}_setup_classes.rpt
file delete $rpt
dict for {class end} $worst_end {
    set channel [open $rpt a]
    puts $channel "WORST PATH OF CLASS $class"
    close $channel
    set pin [expr {[string first / $end] < 0 ? [get_ports $end] : [get_pins $end]}]
    report_checks -path_delay max -corner slow -to $pin -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $rpt
}
puts "setup classes $stage: $count ends under the aim of $aim ps at SS"
foreach table {by_class by_unit} {
    set rows {}
    dict for {key figures} [set $table] { lappend rows [list $key {*}$figures] }
    foreach row [lsort -real -index 2 $rows] {
        lassign $row key n worst under_zero
        puts [format "setup classes $stage: %-8s %-34s %5d ends, worst %7.1f ps, %5d under 0" \
            [string map {by_ ""} $table] $key $n $worst $under_zero]
    }
}
