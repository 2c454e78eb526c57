# Clock skew on the paths that hold buffers pad, at the fast corner alone (REPORT_CORNERS=fast).
#
# A hold buffer is named hold* by repair. Its chain of hold buffers is traced forward to the pins it ends on,
# as scripts/hold_buffer_report.tcl does; each such pin is a padded end, classed as that script classes it
# (scan input, memory input, output port, other). For each padded end the worst hold path is read: to the pin
# where it is a timing endpoint, through it where it is the input of a gate. For that path the report gives
# (times in ps):
#   launch   clock arrival at the launching register's clock pin (early, as the hold check takes it); for an
#            input port, the clock arrival that its input delay refers to (the port budgets' reference pin)
#   capture  clock arrival at the capturing register's clock pin (late); for an output port, its reference
#   crpr     the clock reconvergence pessimism removed (the derates on the clock path that both share)
#   skew     capture - launch + crpr: the skew that the hold check sees (crpr is negative or zero)
#   tree     early capture arrival - launch: the trees' difference at one derate; derate = skew - tree is what
#            the derates add on the clock path that the two do not share
#   data     data arrival - launch: clock to output and the data path, hold buffers included
#   hold     the cell delay of the hold buffers on the path (input to output), their count, and hold_pct, their
#            share of data
#   req      clock uncertainty and library hold time, which the data path must cover at zero skew
#   leaf     same: the launch and capture clock pins are on one net (one leaf buffer or clock gate);
#            different: on two nets of one clock; crossing: of two clocks; port: the path starts or ends at a
#            port. For different leaves, pair says what drives the two nets: tree buffers, clock gates, or a
#            memory's own clock buffer; distance is between the two registers' centres, in um.
# From these, with the repair's margin m (flow/settings.tcl hold_margin on estimated wires, flow/eco.tcl
# eco_hold_margin on extracted ones), the data path without its hold buffers gives
#   given = data - hold - req - m
# of hold at zero skew. An end is 'skew' where skew > given >= 0 (the path without buffers misses hold by the
# skew alone), 'both' where given < 0 < skew, 'data' where given < 0 and skew <= 0, and 'met' where
# skew <= given (the path would meet hold without its buffers as timed here). With needed = max(0, skew - given),
# the padding the path asks for, the buffers that less skew could spare are estimated per end as its own
# buffers times the share of needed that goes: skew_share with every positive skew taken to zero, tree_share
# with only the trees' positive difference taken away and the derates kept. These are bounds, not a change
# that was made: buffers come in steps, and a tree changed for these paths moves others.
#
# A buffer whose chain ends on several pins is counted on each of them (chain column) and owned by the one
# whose worst hold path has the least slack (own column), so that the owned buffers add up to the total.
#
# Writes $REPORT_DIR/<stage>_hold_skew.csv (one row an end, most owned buffers first) and prints the summary.
# Fails (exit 1) on a stage that does not exist, on a stage without hold buffers, on a corner other than
# fast alone, and on any end whose path, clock arrivals or clock nets cannot be read.
source flow/setup.tcl
source flow/settings.tcl

proc fail {message} {
    puts "hold_skew_report FAIL: $message"
    exit 1
}

set stage $::env(REPORT_STAGE)
if {![file exists $build/$stage.odb]} { fail "no database $build/$stage.odb for stage '$stage'" }
if {$corners ne "fast"} { fail "load the fast corner alone (REPORT_CORNERS=fast), not '$corners'" }
read_db $build/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# HOLD BUFFERS AND THE PINS THEIR CHAINS END ON
proc pin_class {iterm} {
    if {[[[$iterm getInst] getMaster] isBlock]} { return memory }
    if {[[$iterm getMTerm] getName] eq "SI"} { return scan }
    return other
}
set buffers {}
set end_class [dict create]
set end_chain [dict create]
set buffer_ends [dict create]
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    lappend buffers [$inst getName]
    set ends {}
    set frontier [list $inst]
    while {[llength $frontier]} {
        set next {}
        foreach buffer $frontier {
            set net [[$buffer findITerm Y] getNet]
            if {$net eq "NULL"} continue
            foreach bterm [$net getBTerms] {
                lappend ends [$bterm getName]
                dict set end_class [$bterm getName] port
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[string match hold* [[$iterm getInst] getName]]} {
                    lappend next [$iterm getInst]
                } else {
                    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
                    lappend ends $name
                    dict set end_class $name [pin_class $iterm]
                }
            }
        }
        set frontier $next
    }
    if {![llength $ends]} { fail "hold buffer [$inst getName] drives no pin" }
    set ends [lsort -unique $ends]
    dict set buffer_ends [$inst getName] $ends
    foreach end $ends { dict lappend end_chain $end [$inst getName] }
}
if {![llength $buffers]} { fail "no hold buffer (instance named hold*) in $stage" }

# TIMING AT THE FAST CORNER
# As the flow times the stage: the flow's constraints with the tree built, propagated clocks; the stage's
# extraction where it has one, placement estimates where it has none.
source_parasitics
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
if {[file exists $build/$stage.spef]} {
    read_spef -corner fast $build/$stage.spef
    set parasitics "extracted ($stage.spef)"
    if {![regexp -line {^set eco_hold_margin ([0-9.]+)} [read [set file [open flow/eco.tcl]]] -> margin]} {
        fail "flow/eco.tcl sets no eco_hold_margin"
    }
    close $file
} else {
    estimate_parasitics -placement
    set parasitics "placement estimates"
    set margin $hold_margin
}

proc ps {seconds} { expr {$seconds * 1e12} }

# The clock pin of a register or memory instance and the net on it, as {pin net}
proc clock_pin {inst_name} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} { return {} }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins -quiet $inst_name/[[$iterm getMTerm] getName]]
        if {$pin ne "" && [get_property $pin is_register_clock]} {
            set net [$iterm getNet]
            if {$net eq "NULL"} { return {} }
            return [list $pin [$net getName]]
        }
    }
    return {}
}

# What drives a register's clock net: a clock gate (gate), a buffer of the tree (buffer), or, for a memory's
# clock pin, the memory's own buffer (memory)
proc leaf_kind {inst_name net_name} {
    set net [$::block findNet $net_name]
    if {[llength [$net getBTerms]]} {
        fail "the clock pin of $inst_name is on the net of port [[lindex [$net getBTerms] 0] getName]: no clock tree"
    }
    if {[[[$::block findInst $inst_name] getMaster] isBlock]} { return memory }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gate" : "buffer"}]
        }
    }
    return ""
}

# The two clock network delays of a hold path's report: the launch's in the data arrival section, the
# capture's in the required section
proc clock_delays {text} {
    set at [string first "data arrival time" $text]
    if {$at < 0} { return {} }
    set delays {}
    foreach part [list [string range $text 0 $at] [string range $text $at end]] {
        if {![regexp -line {^\s*[-0-9.]+\s+([-0-9.]+)\s+clock network delay \(propagated\)} $part -> delay]} {
            return {}
        }
        lappend delays $delay
    }
    return $delays
}

set rows {}
foreach end [dict keys $end_class] {
    set class [dict get $end_class $end]
    if {$class eq "port"} {
        set pin [get_ports -quiet $end]
    } else {
        set pin [get_pins -quiet $end]
    }
    if {$pin eq ""} { fail "padded end $end not found by the timer" }
    set way -to
    set path [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $path]} {
        set way -through
        set path [find_timing_paths -path_delay min -through $pin -group_path_count 1 -endpoint_path_count 1 \
            -sort_by_slack]
    }
    if {![llength $path]} { fail "no hold path to or through $end" }
    set path [lindex $path 0]
    if {[$path is_unconstrained] || ![$path is_check] && ![$path is_output_delay]} {
        fail "the hold path at $end is not a timing check"
    }
    sta::with_output_to_variable text \
        [list report_checks -path_delay min $way $pin -group_path_count 1 -endpoint_path_count 1 -sort_by_slack \
        -digits 3]
    set delays [clock_delays $text]
    if {[llength $delays] != 2} { fail "no propagated clock network delays in the hold path report of $end" }
    lassign $delays launch capture
    if {![regexp -line {^\s*([-0-9.]+)\s+data arrival time} $text -> report_arrival]} {
        fail "no data arrival time in the hold path report of $end"
    }
    set arrival [ps [$path data_arrival_time]]
    set required [ps [$path data_required_time]]
    if {abs($report_arrival - $arrival) > 0.01 || abs($capture - [ps [$path target_clk_arrival]]) > 0.01} {
        fail "the report and the path of $end disagree (arrival $report_arrival and $arrival ps)"
    }
    set crpr [ps [$path crpr]]
    set hold_time [ps [$path margin]]
    set slack [ps [$path slack]]
    # what the capture side asks beyond its clock: uncertainty and hold time (an output port's delay instead)
    set req [expr {$required - $capture - $crpr}]
    set skew [expr {$capture - $launch + $crpr}]
    set data [expr {$arrival - $launch}]

    # Hold buffers on the path: their cell delay, from input to output
    set hold_delay 0.0
    set hold_count 0
    set previous ""
    foreach point [$path points] {
        set point_pin [$point pin]
        set at_time [ps [$point arrival]]
        set instance [$point_pin instance]
        if {$instance ne "NULL" && [string match hold* [get_name $instance]] && [$point_pin is_driver]} {
            if {$previous eq ""} { fail "hold buffer [get_name $instance] starts the path of $end" }
            set hold_delay [expr {$hold_delay + $at_time - $previous}]
            incr hold_count
        }
        set previous $at_time
    }

    # Launch and capture: instances, the nets on their clock pins, and their distance
    set start_pin [$path startpoint]
    set end_pin [$path pin]
    set start_inst [$start_pin instance]
    set end_inst [$end_pin instance]
    set launch_clock [get_name [$path source_clk]]
    set capture_clock [get_name [$path target_clk]]
    # The early arrival at the capture clock pin splits the skew into the trees' difference at one derate
    # (tree) and the derates on the clock path that the two do not share (derate); an output port's capture
    # is not split. The launch read from the report is checked against its clock pin's early arrival.
    set launch_net port
    set capture_net port
    set pair port
    set capture_early $capture
    set distance ""
    if {![$start_pin is_top_level_port]} {
        set found [clock_pin [get_full_name $start_inst]]
        if {![llength $found]} { fail "no clock pin found at [get_full_name $start_inst], the launch of $end" }
        lassign $found clock_pin launch_net
        if {abs([ps [$clock_pin arrival rise min]] - $launch) > 0.01} {
            fail "launch clock arrival of $end: [ps [$clock_pin arrival rise min]] ps at its clock pin, $launch in its report"
        }
    }
    if {![$end_pin is_top_level_port]} {
        set found [clock_pin [get_full_name $end_inst]]
        if {![llength $found]} { fail "no clock pin found at [get_full_name $end_inst], the capture of $end" }
        lassign $found clock_pin capture_net
        set capture_early [ps [$clock_pin arrival rise min]]
        if {$capture_early > $capture + 0.01} { fail "capture clock of $end: early arrival $capture_early over late $capture ps" }
    }
    if {[$start_pin is_top_level_port] || [$end_pin is_top_level_port]} {
        set leaf port
    } else {
        if {$launch_clock ne $capture_clock} {
            set leaf crossing
        } elseif {$launch_net eq $capture_net} {
            set leaf same
        } else {
            set leaf different
        }
        set kinds [lsort [list [leaf_kind [get_full_name $start_inst] $launch_net] \
                               [leaf_kind [get_full_name $end_inst] $capture_net]]]
        if {"" in $kinds} { fail "no driver found on the clock net of a register of the path of $end" }
        set pair [expr {"memory" in $kinds ? "memory" : [join $kinds /]}]
        set box_a [[$block findInst [get_full_name $start_inst]] getBBox]
        set box_b [[$block findInst [get_full_name $end_inst]] getBBox]
        set distance [format %.1f [expr {(abs([$box_a xCenter] - [$box_b xCenter]) + \
            abs([$box_a yCenter] - [$box_b yCenter])) / double($dbu)}]]
    }
    set tree [expr {$capture_early - $launch}]
    set derate [expr {$skew - $tree}]

    set given [expr {$data - $hold_delay - $req - $margin}]
    if {$skew <= $given} {
        set cause met
    } elseif {$given >= 0} {
        set cause skew
    } elseif {$skew > 0} {
        set cause both
    } else {
        set cause data
    }
    # Share of the padding that the skew asks for: all positive skew taken away (skew_share), and only the
    # trees' positive difference taken away, the derates kept (tree_share)
    set needed [expr {max(0.0, $skew - $given)}]
    set skew_share [expr {$needed > 0 ? ($needed - max(0.0, min($skew, 0.0) - $given)) / $needed : 0.0}]
    set tree_share [expr {$needed > 0 ? ($needed - max(0.0, $skew - max($tree, 0.0) - $given)) / $needed : 0.0}]

    lappend rows [dict create key $end end [get_full_name $pin] class $class way [string range $way 1 end] \
        start [get_full_name $start_pin] endpoint [get_full_name $end_pin] \
        launch_clock $launch_clock capture_clock $capture_clock \
        launch $launch capture $capture crpr $crpr skew $skew tree $tree derate $derate data $data req $req hold_time $hold_time \
        hold_delay $hold_delay hold_pct [expr {100.0 * $hold_delay / $data}] hold_count $hold_count chain [llength [dict get $end_chain $end]] own 0 \
        slack $slack leaf $leaf pair $pair launch_net $launch_net capture_net $capture_net distance $distance \
        given $given cause $cause skew_share $skew_share tree_share $tree_share]
}

# Each buffer is owned by the end, among those its chain reaches, whose worst hold path has the least slack
set index [dict create]
set n 0
foreach row $rows {
    dict set index [dict get $row key] $n
    incr n
}
dict for {buffer ends} $buffer_ends {
    set owner ""
    foreach end $ends {
        set slack [dict get [lindex $rows [dict get $index $end]] slack]
        if {$owner eq "" || $slack < $owner_slack} {
            set owner $end
            set owner_slack $slack
        }
    }
    set i [dict get $index $owner]
    set row [lindex $rows $i]
    dict incr row own
    lset rows $i $row
}
set owned [tcl::mathop::+ {*}[lmap row $rows {dict get $row own}]]
if {$owned != [llength $buffers]} { fail "$owned buffers owned of [llength $buffers]" }

# TABLE OF ENDS
set columns {end class way start endpoint launch_clock capture_clock launch capture crpr skew tree derate data req hold_time hold_delay hold_pct hold_count \
             chain own slack leaf pair launch_net capture_net distance given cause skew_share tree_share}
set csv [open $::env(REPORT_DIR)/${stage}_hold_skew.csv w]
puts $csv "# Padded hold ends of $stage at the fast corner, $parasitics (scripts/hold_skew_report.tcl); times in ps, distance in um"
puts $csv [join $columns ,]
foreach row [lsort -command {apply {{a b} {expr {[dict get $b own] - [dict get $a own]}}}} $rows] {
    set fields {}
    foreach column $columns {
        set value [dict get $row $column]
        if {[string is double -strict $value] && ![string is integer -strict $value]} { set value [format %.2f $value] }
        if {[string match {*[,"]*} $value]} { set value "\"[string map {\" \"\"} $value]\"" }
        lappend fields $value
    }
    puts $csv [join $fields ,]
}
close $csv

# SUMMARY
proc sum_of {rows key} { tcl::mathop::+ 0 {*}[lmap row $rows {dict get $row $key}] }
proc rows_where {rows key value} { lmap row $rows { expr {[dict get $row $key] eq $value ? $row : [continue]} } }
proc mean_of {rows key} { expr {[llength $rows] ? [sum_of $rows $key] / double([llength $rows]) : 0.0} }
proc spared_of {rows {share skew_share}} {
    tcl::mathop::+ 0.0 {*}[lmap row $rows {expr {[dict get $row own] * [dict get $row $share]}}]
}
set leaves {same different crossing port}
puts [format "hold skew %s: %d hold buffers on %d padded ends, fast corner, %s, repair margin %s ps" \
    $stage [llength $buffers] [llength $rows] $parasitics $margin]
puts [format "  ends timed to the pin %d, through a gate input %d" \
    [llength [rows_where $rows way to]] [llength [rows_where $rows way through]]]
puts "by class (as scripts/hold_buffer_report.tcl classes them)"
puts [format "  %-9s %6s %8s %8s %10s" class ends chain own "mean skew"]
foreach class {scan memory port other} {
    set group [rows_where $rows class $class]
    puts [format "  %-9s %6d %8d %8d %10.1f" $class [llength $group] [sum_of $group chain] [sum_of $group own] \
        [mean_of $group skew]]
}
puts "by clock leaf (same: one net at both clock pins; different: two nets of one clock; crossing: two clocks;"
puts "  port: an input or output port, timed against its budget's reference clock pin), means in ps"
puts "  (tree: capture - launch at one derate; derate: the rest of the skew; hold%: the hold buffers' share of the"
puts "  data delay; spared: buffers that the skew asks for, with all positive skew taken away, and by tree: with"
puts "  the trees' positive difference alone taken away)"
puts [format "  %-9s %5s %6s %6s %7s %7s %7s %7s %6s %7s %7s" leaf ends chain own skew tree derate data hold% spared "by tree"]
foreach leaf $leaves {
    set group [rows_where $rows leaf $leaf]
    set share [expr {[llength $group] ? 100.0 * [sum_of $group hold_delay] / [sum_of $group data] : 0.0}]
    puts [format "  %-9s %5d %6d %6d %7.1f %7.1f %7.1f %7.1f %6.1f %7.0f %7.0f" $leaf [llength $group] [sum_of $group chain] \
        [sum_of $group own] [mean_of $group skew] [mean_of $group tree] [mean_of $group derate] [mean_of $group data] \
        $share [spared_of $group] [spared_of $group tree_share]]
}
puts "different leaves, by what drives the two leaves and by the registers' distance (all; within 10 um)"
puts [format "  %-14s %5s %6s %7s %7s %6s %7s" drivers ends own spared "ends<10" own<10 "spared<10"]
set different [rows_where $rows leaf different]
foreach pair {buffer/buffer buffer/gate gate/gate memory} {
    set group [rows_where $different pair $pair]
    set near [lmap row $group { expr {[dict get $row distance] < 10 ? $row : [continue]} }]
    puts [format "  %-14s %5d %6d %7.0f %7d %6d %7.0f" $pair [llength $group] [sum_of $group own] [spared_of $group] \
        [llength $near] [sum_of $near own] [spared_of $near]]
}
set bins {{<0 -1e9 0} {0-10 0 10} {10-20 10 20} {20-40 20 40} {>=40 40 1e9}}
puts "by skew (capture - launch + crpr, ps): ends by leaf, and the buffers they own"
puts [format "  %-6s %6s %6s %9s %8s %6s %8s %8s" skew ends same different crossing port own "own/end"]
foreach bin $bins {
    lassign $bin label low high
    set group [lmap row $rows { expr {[dict get $row skew] >= $low && [dict get $row skew] < $high ? $row : [continue]} }]
    set counts [lmap leaf $leaves {llength [rows_where $group leaf $leaf]}]
    set own [sum_of $group own]
    puts [format "  %-6s %6d %6d %9d %8d %6d %8d %8s" $label [llength $group] {*}$counts $own \
        [expr {[llength $group] ? [format %.2f [expr {double($own) / [llength $group]}]] : "-"}]]
}
puts "by what asks for the padding (given = data - hold - req - margin: the hold that the path gives at zero skew)"
puts [format "  %-6s %6s %8s %8s %9s %8s %6s  %s" cause ends own same different crossing port meaning]
foreach {cause meaning} {
    skew "skew > given >= 0: the path without its buffers misses hold by the skew alone"
    both "given < 0 < skew: the path misses at zero skew, and the skew asks for more"
    data "given < 0, skew <= 0: the data path alone is short"
    met  "skew <= given: the path meets hold without its buffers as timed here"
} {
    set group [rows_where $rows cause $cause]
    set owned_by_leaf [lmap leaf $leaves {sum_of [rows_where $group leaf $leaf] own}]
    puts [format "  %-6s %6d %8d %8d %9d %8d %6d  %s" $cause [llength $group] [sum_of $group own] {*}$owned_by_leaf $meaning]
}
set slacks [lsort -real [lmap row $rows {dict get $row slack}]]
proc quantile {sorted q} { lindex $sorted [expr {int(round($q * ([llength $sorted] - 1)))}] }
puts [format "hold slack of the padded paths (ps): least %.1f, quartiles %.1f %.1f %.1f, most %.1f" [lindex $slacks 0] \
    [quantile $slacks 0.25] [quantile $slacks 0.5] [quantile $slacks 0.75] [lindex $slacks end]]
set over [concat [rows_where $rows cause skew] [rows_where $rows cause both]]
puts [format "buffers on paths whose skew exceeds what the data path gives (skew > max(given, 0)): %d of %d on %d ends" \
    [sum_of $over own] [llength $buffers] [llength $over]]
puts [format "buffers that zero skew could spare at most: %.0f of %d (%s)" [spared_of $rows] [llength $buffers] \
    [join [lmap leaf $leaves {format "%s %.0f" $leaf [spared_of [rows_where $rows leaf $leaf]]}] ", "]]
puts [format "buffers that the trees' difference alone asks for: %.0f of %d (%s)" [spared_of $rows tree_share] \
    [llength $buffers] [join [lmap leaf $leaves {format "%s %.0f" $leaf [spared_of [rows_where $rows leaf $leaf] tree_share]}] ", "]]
puts "ends with the most hold buffers"
puts [format "  %5s %5s %7s %7s %7s %7s %7s %-9s %-6s  %s" chain own skew data hold given slack leaf class end]
set ranked [lsort -command {apply {{a b} {
    set by [expr {[dict get $b chain] - [dict get $a chain]}]
    expr {$by ? $by : [string compare [dict get $a end] [dict get $b end]]}
}}} $rows]
foreach row [lrange $ranked 0 9] {
    puts [format "  %5d %5d %7.1f %7.1f %7.1f %7.1f %7.1f %-9s %-6s  %s" [dict get $row chain] [dict get $row own] \
        [dict get $row skew] [dict get $row data] [dict get $row hold_delay] [dict get $row given] \
        [dict get $row slack] [dict get $row leaf] [dict get $row class] [dict get $row end]]
}
puts "hold_skew_report: table in $::env(REPORT_DIR)/${stage}_hold_skew.csv"
