# SCAN CHAINS BY CLOCK BRANCH
# Sourced by the clock-tree stage once the tree is built and before hold repair. Each chain keeps its flops, its
# ports and its stripe (flow/scan_stitch.tcl), and is reordered so that neighbours share a clock branch: the
# flops are grouped by the net at their clock pin, and the groups are split at the chain's median arrival at the
# fast corner. The chain runs up its stripe through the late groups and down through the early ones, each group
# in one piece, so that most neighbours share a net and a shift from a late group into an early one needs no
# hold padding.

proc restitch_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Fast-corner clock arrival of a pin, midway between early and late
proc restitch_arrival {pin} {
    sta::with_output_to_variable text [list report_arrival -scene fast -digits 1 $pin]
    if {[regexp {\((core_clk|cfg_clk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        return [expr {($early + $late) / 2}]
    }
    error "scan restitch: no clock arrival at $pin"
}

# The flop whose QN drives a net, through buffers that repair put on it
proc restitch_source_flop {net} {
    while 1 {
        set driver [restitch_driver $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} { return $inst }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
    }
}

set restitch_block [ord::get_db_block]
set restitch_net_arrival [dict create]
set restitch_moved 0
set restitch_shared 0
set restitch_links 0
for {set number 0} {$number < 16} {incr number} {
    # The chain as stitched: from the flop whose SI the scan input reaches, QN to SI, to the flop that drives
    # the scan output
    set out_bterm [$restitch_block findBTerm "scan_out\[$number\]"]
    set last [restitch_source_flop [$out_bterm getNet]]
    if {$last eq ""} { error "scan restitch: scan_out\[$number\] is driven by no scan flop" }
    set flops [list $last]
    set first_si ""
    while 1 {
        set si [[lindex $flops 0] findITerm SI]
        set previous [restitch_source_flop [$si getNet]]
        if {$previous eq ""} {
            set first_si $si
            break
        }
        set flops [linsert $flops 0 $previous]
        if {[llength $flops] > 100000} { error "scan restitch: chain $number does not end" }
    }
    set in_net [$first_si getNet]
    set out_net [[$last findITerm QN] getNet]

    # Group by the clock net at each flop
    set groups [dict create]
    foreach flop $flops {
        set clock_net [[$flop findITerm CLK] getNet]
        set key [$clock_net getName]
        if {![dict exists $restitch_net_arrival $key]} {
            dict set restitch_net_arrival $key [restitch_arrival "[$flop getName]/CLK"]
        }
        lassign [$flop getLocation] x y
        dict lappend groups $key [list $y $x $flop]
    }
    set arrivals [lsort -real [lmap flop $flops {
        dict get $restitch_net_arrival [[[$flop findITerm CLK] getNet] getName]}]]
    set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]

    # Late groups up the stripe, early groups down it, by each group's lowest flop
    set late {}
    set early {}
    dict for {key members} $groups {
        set members [lsort -real -index 0 $members]
        set entry [list [lindex $members 0 0] $key $members]
        if {[dict get $restitch_net_arrival $key] >= $median} { lappend late $entry } else { lappend early $entry }
    }
    set order {}
    foreach entry [lsort -real -index 0 $late] {
        foreach member [lindex $entry 2] { lappend order [lindex $member 2] }
    }
    foreach entry [lsort -real -decreasing -index 0 $early] {
        foreach member [lsort -real -decreasing -index 0 [lindex $entry 2]] { lappend order [lindex $member 2] }
    }
    if {[llength $order] != [llength $flops]} { error "scan restitch: chain $number lost flops" }

    # Rewire: the scan input's net to the first SI, each QN to the next SI, the last QN to the output's buffer
    set previous_net $in_net
    set previous_clock ""
    foreach flop $order old $flops {
        if {$flop ne $old} { incr restitch_moved }
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $previous_net
        set clock [[[$flop findITerm CLK] getNet] getName]
        if {$previous_clock ne ""} {
            incr restitch_links
            if {$clock eq $previous_clock} { incr restitch_shared }
        }
        set previous_clock $clock
        set previous_net [[$flop findITerm QN] getNet]
    }
    # The scan output takes the new last QN: the port itself if the old QN net drove it, else the input of
    # the port's own buffer, which drives the port alone. Buffers between the old QN net and that buffer,
    # which may drive functional loads too, keep their input; those left with no load go below.
    set port_net [$out_bterm getNet]
    if {$port_net eq $out_net} {
        $out_bterm disconnect
        $out_bterm connect $previous_net
    } else {
        set port_buffer [[restitch_driver $port_net] getInst]
        if {[llength [$port_net getITerms]] != 1 || [$port_buffer findITerm A] eq "NULL"} {
            error "scan restitch: scan_out\[$number\] is driven by [$port_buffer getName], which is no port buffer"
        }
        set input [$port_buffer findITerm A]
        $input disconnect
        $input connect $previous_net
    }
    puts [format "scan restitch: chain %d, %d flops in %d clock groups, median arrival %.1f ps at fast" \
        $number [llength $order] [dict size $groups] $median]
}

# Buffers that drove only scan inputs before the reorder now drive nothing. Spare buffers (flow/spares.tcl), which
# drive nothing by design, are dont_touch and stay.
set removed 1
set restitch_removed 0
while {$removed} {
    set removed 0
    foreach inst [$restitch_block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] || [$inst isDoNotTouch]} continue
        set output [$inst findITerm Y]
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
        incr restitch_removed
    }
}
puts [format "scan restitch: %d flops moved, %d of %d links within one clock net, %d idle buffers removed" \
    $restitch_moved $restitch_shared $restitch_links $restitch_removed]
