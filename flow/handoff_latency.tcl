source flow/handoff.tcl

# CONSTRAINTS AS SIGN-OFF READS THEM, AT ONE CORNER
# One mode's constraints on the final layout, with the mean clock arrival at the registers that their port
# budgets count from. The hand-off SDC is composed from these files (flow/handoff_sdc.tcl).
set corner [handoff_corner]
set mode $::env(VIEW_MODE)
load_final_layout $corner
read_routed_sdc constraints/$mode.sdc

write_sdc -digits 3 $work/${mode}_$corner.sdc

# mean_clock_arrival is the constraints' own measure (sourced with them from the sign-off installation): the
# mean over the registers of each clock, midway between early and late arrival, in ps.
set out [open $work/${mode}_${corner}_latency.tcl w]
puts $out "# Mean clock arrival at the registers, $mode mode, $corner corner, final layout (ps)"
# The constraints count instead from the register nearest that mean (at_mean_arrival), at its own early or late
# arrival; that register's arrival is written beside the mean for comparison.
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set mean [mean_clock_arrival $clock]
    puts $out [format "dict set latency %s %.1f" $clock $mean]
    set reference [lindex [at_mean_arrival $clock] end]
    sta::with_output_to_variable text { report_arrival -digits 1 $reference }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "handoff_latency: no rising arrival of $clock at [get_full_name $reference]"
    }
    set line [format "%s %.1f ps; reference register %s early %.1f late %.1f" $clock $mean [get_full_name $reference] $early $late]
    puts $out "# $line"
    puts "handoff latency: $mode $corner $line"
}
close $out

# CROSSINGS
# Worst slack of the paths between the two clocks, which the constraints time as synchronous with their edges
# together at the ports: what an offset between the ports' edges may spend (doc/integration.rst).
set out [open $work/${mode}_${corner}_crossings.txt w]
set clocks [lmap clock [all_clocks] {get_name $clock}]
foreach from $clocks {
    foreach to $clocks {
        if {$from eq $to} continue
        foreach delay {max min} {
            set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay]
            if {![llength $paths]} continue
            set slack [get_property [lindex $paths 0] slack]
            set line [format "%s -> %s %s slack %.1f ps" $from $to [dict get {max setup min hold} $delay] $slack]
            puts $out $line
            puts "handoff crossing: $mode $corner $line"
        }
    }
}
close $out

# OUTPUTS REACHED FROM INPUTS WITHOUT A PORT DELAY
# Such inputs (the reset ports in func) are bound by set_max_delay from the port alone; the composed file
# writes each bound only to the outputs that the input reaches, so that no bound stands on a pair of ports
# with no path between them.
set out [open $work/${mode}_${corner}_reach.tcl w]
puts $out "# Outputs that each input without a port delay reaches, $mode mode, $corner corner, final layout"
foreach port [lsort -dictionary [lmap port [all_inputs] {get_full_name $port}]] {
    if {[llength [get_property [get_ports $port] clock_domains]]} continue
    set reached {}
    foreach path [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1] {
        set end [get_full_name [$path pin]]
        if {[string first / $end] < 0} { lappend reached $end }
    }
    puts $out [list dict set reach $port [lsort -dictionary -unique $reached]]
}
close $out

# Ports and their directions, for the port lists of the composed file
set out [open $work/ports.tcl w]
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    puts $out [list dict set port_direction $port [get_property [get_ports $port] direction]]
}
close $out
