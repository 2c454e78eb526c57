set insertion_limit {core_clk 350 cfg_clk 420}
set skew_limit 80
set clock_tree_failures 0

foreach scene [sta::scenes] {
    foreach clock {core_clk cfg_clk} {
        set latencies {}
        set head "($clock ^) r "
        foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
            sta::with_output_to_variable text [list report_arrival -scene [$scene name] -digits 3 $pin]
            set at [string first $head $text]
            if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
                puts "[$scene name] $clock: FAIL, no arrival read at [get_full_name $pin]"
                incr clock_tree_failures
                continue
            }
            lappend latencies [list $late [get_full_name $pin]]
        }
        if {![llength $latencies]} {
            puts "[$scene name] $clock: FAIL, no clock pin reached"
            incr clock_tree_failures
            continue
        }
        set latencies [lsort -real -index 0 $latencies]
        set earliest [lindex $latencies 0]
        set latest [lindex $latencies end]
        set mean [expr {[tcl::mathop::+ {*}[lmap entry $latencies {lindex $entry 0}]] / [llength $latencies]}]
        set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
        set limit [dict get $insertion_limit $clock]
        set verdict ok
        if {[lindex $latest 0] > $limit || $skew > $skew_limit} {
            set verdict OVER
            incr clock_tree_failures
        }
        puts [format "%-5s %-9s %6d pins  insertion %6.1f to %6.1f ps, mean %6.1f (limit %d)  skew %5.1f ps (limit %d)  %s" \
            [$scene name] $clock [llength $latencies] [lindex $earliest 0] [lindex $latest 0] $mean $limit \
            $skew $skew_limit $verdict]
        puts "      earliest [lindex $earliest 1]"
        puts "      latest   [lindex $latest 1]"
    }
}
