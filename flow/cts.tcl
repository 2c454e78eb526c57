source flow/setup.tcl
source flow/settings.tcl
load_design 4_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }
set_routing_layers -signal $signal_layers -clock $clock_layers

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Clock nets behind the design's own clock gates, by the port they come from
proc gated_nets {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
            [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set out [[$iterm getInst] findITerm GCLK]
            lappend found [$out getNet] {*}[gated_nets [$out getNet]]
        }
    }
    return $found
}

# SRAM CLOCK PINS
# The tree builder would give the memories a tree of their own, clocked well before the registers around
# them; their clock pins leave the clock net now and join the register tree next to them afterwards.
set memory_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend memory_clock_pins $pin [[$pin getNet] getName]
    $pin disconnect
}

# CORE_CLK TRUNK
# The tree builder's root buffer sits at the port in the southwest corner; from there strong LVT buffers run
# north up the west strip and then east to the centre of the count banks, and every core_clk sink hangs below
# the trunk's last buffer.
set port_net [[$block findBTerm core_clk] getNet]
lassign [center [[$block findBTerm core_clk] getBBox]] port_x port_y
set bank_boxes [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "fakeram_256x64" ? [$inst getBBox] : [continue]}}]
set centre_x [expr {([tcl::mathfunc::min {*}[lmap b $bank_boxes {$b xMin}]] + [tcl::mathfunc::max {*}[lmap b $bank_boxes {$b xMax}]]) / 2}]
set centre_y [expr {([tcl::mathfunc::min {*}[lmap b $bank_boxes {$b yMin}]] + [tcl::mathfunc::max {*}[lmap b $bank_boxes {$b yMax}]]) / 2}]
set west_x [expr {$port_x + [dbu $trunk_inset]}]
set rise_total [expr {$centre_y - $port_y}]
set length [expr {$rise_total + abs($centre_x - $west_x)}]
set count [expr {max(1, int(ceil($length / double([dbu $trunk_step]))))}]

set sinks [lmap iterm [$port_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
set input $port_net
set master [[ord::get_db] findMaster $trunk_buffer]
for {set index 1} {$index <= $count} {incr index} {
    set travelled [expr {$index * $length / double($count)}]
    set rise [expr {min($travelled, $rise_total)}]
    set buffer [odb::dbInst_create $block $master clock_trunk_$index]
    $buffer setLocation [expr {round($west_x + $travelled - $rise)}] [expr {round($port_y + $rise)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set output [odb::dbNet_create $block clock_trunk_net_$index]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    set input $output
}
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $input
}
global_connect
puts [format "clock tree: core_clk trunk of %d buffers over %.0f um to (%.1f, %.1f)" \
    $count [um $length] [um $centre_x] [um $centre_y]]

# CLOCK GATES AS LEAVES
# Each inferred gate (16 registers at most) drives its registers itself: it moves to their centre, takes the
# smallest size that drives their clock pins and the wire between them within the slew aim, and is marked as a
# leaf, so that the tree builder adds no buffer level below it. A gate whose registers lie far apart, or that
# drives anything but register clock pins, keeps a tree of its own.
set leaf_gates {}
set leaf_sizes [dict create]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set sinks {}
    set registers_only 1
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] ne "CLK" || ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            set registers_only 0
        }
        lappend sinks {*}[center [$iterm getBBox]]
    }
    set count [expr {[llength $sinks] / 2}]
    if {!$registers_only || $count == 0} continue
    set xs [lmap {x y} $sinks {set x}]
    set ys [lmap {x y} $sinks {set y}]
    set span [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    if {$span > $leaf_gate_span} continue
    set load [expr {$count * $clock_pin_cap + $clock_wire_cap * $span * max(1.0, sqrt($count) / 2.0)}]
    set size ""
    foreach cell $leaf_gate_cells limit $leaf_gate_loads {
        if {$load <= $limit} {
            set size $cell
            break
        }
    }
    if {$size eq ""} continue
    set master [[ord::get_db] findMaster $size]
    $inst swapMaster $master
    set x [expr {([tcl::mathop::+ {*}$xs] / $count) - [$master getWidth] / 2}]
    set y [expr {([tcl::mathop::+ {*}$ys] / $count) - [$master getHeight] / 2}]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    lappend leaf_gates [$inst getName]
    dict incr leaf_sizes $size
}
detailed_placement
set_cts_config -leaf_gates $leaf_gates
puts "clock tree: [llength $leaf_gates] clock gates as leaves ($leaf_sizes)"

# TREES
# The tree builder takes the trunk as the design's own buffers and balances every branch below it, gated ones
# included, counting the time through the trunk and the clock gates.
# The place-and-route tool's own bound on skew, where it has one, comes from tools/ (CTS_SKEW_OPTION)
set skew_bound [expr {[info exists ::env(CTS_SKEW_OPTION)] ? [list $::env(CTS_SKEW_OPTION) $clock_skew_target] : {}}]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$skew_bound \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each memory gets a strong buffer of its own at its clock pin. Its input taps the ungated core_clk net near the
# pin whose arrival, with that buffer's delay, comes nearest the registers' mean at the slow corner less the
# memory lead (the memories' inputs ask 50 ps of hold, so an early memory clock spares hold buffers). With most
# count-bank registers behind clock gates, the nearest ungated leaf can hang far from the bank, and its parent
# net then brings the memory in late; the nets that feed the clock gates' CLK pins are ungated taps at the
# right depth close to the banks.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_mean [mean_clock_arrival core_clk slow]
set memory_target [expr {$register_mean - $memory_clock_lead}]

# Midway between early and late, as the registers' mean is taken
proc pin_arrival {pin} {
    sta::with_output_to_variable text [list report_arrival -scene slow -digits 1 $pin]
    if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return [expr {($early + $late) / 2}] }
    return ""
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Ungated core_clk nets driven by the tree's buffers, with their sink pins' places
set taps {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set driver_inst [$driver getInst]
    if {![string match BUF* [[$driver_inst getMaster] getName]]} continue
    if {[clock_source [$driver_inst findITerm A]] ne {core_clk 0}} continue
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend pins $iterm {*}[center [$iterm getBBox]] }
    }
    lappend taps $net $pins
}

set memory_master [[ord::get_db] findMaster $memory_clock_buffer]
set lead_master [[ord::get_db] findMaster $memory_lead_buffer]
set tap_use [dict create]
set index 0
foreach {pin original} $memory_clock_pins {
    if {$original ne [$port_net getName]} {
        error "clock tree: [[$pin getInst] getName] was clocked by $original, not by core_clk"
    }
    lassign [center [$pin getBBox]] px py
    # Candidates within reach: the nearest sink pin of each net, its arrival and its distance. The reach
    # doubles while no candidate is found, or while the best one still clocks the memory later than its aim
    # by more than memory_late_tolerance (a lead buffer can only delay an early tap), up to
    # memory_tap_reach_max: the ungated leaves near a bank of gated registers can all be late.
    set reach [dbu $memory_tap_reach]
    set best ""
    while 1 {
        set candidates {}
        foreach {net pins} $taps {
            if {[dict exists $tap_use [$net getName]] && [dict get $tap_use [$net getName]] >= $memory_taps_per_net} continue
            set nearest ""
            set nearest_distance 1e18
            foreach {iterm x y} $pins {
                set distance [expr {abs($x - $px) + abs($y - $py)}]
                if {$distance < $nearest_distance} {
                    set nearest $iterm
                    set nearest_distance $distance
                }
            }
            if {$nearest_distance <= $reach} { lappend candidates $net $nearest $nearest_distance }
        }
        set best_cost 1e18
        foreach {net nearest distance} $candidates {
            set arrival [pin_arrival [pin_name $nearest]]
            if {$arrival eq ""} continue
            foreach lead {0 1} {
                set expected [expr {$arrival + $lead * $memory_lead_delay + $memory_buffer_delay +
                                    $memory_wire_delay * [um $distance]}]
                set cost [expr {abs($expected - $memory_target) + $memory_wire_delay * [um $distance]}]
                if {$cost < $best_cost} {
                    set best $net
                    set best_cost $cost
                    set best_expected $expected
                    set best_distance $distance
                    set best_lead $lead
                }
            }
        }
        if {$best ne "" && ($best_expected <= $memory_target + $memory_late_tolerance ||
                            $reach >= [dbu $memory_tap_reach_max])} break
        set reach [expr {2 * $reach}]
    }
    dict incr tap_use [$best getName]
    set buffer [odb::dbInst_create $block $memory_master clock_memory_$index]
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
    if {$best_lead} {
        # A tap that is early by more than half a buffer's delay feeds the memory buffer through a lead buffer
        set lead_buffer [odb::dbInst_create $block $lead_master clock_memory_lead_$index]
        $lead_buffer setLocation $px $py
        $lead_buffer setPlacementStatus PLACED
        [$lead_buffer findITerm A] connect $best
        set lead_net [odb::dbNet_create $block clock_memory_lead_net_$index]
        $lead_net setSigType CLOCK
        [$lead_buffer findITerm Y] connect $lead_net
        [$buffer findITerm A] connect $lead_net
    } else {
        [$buffer findITerm A] connect $best
    }
    set net [odb::dbNet_create $block clock_memory_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    puts [format "clock tree: %s taps %s at %.0f um through %d lead buffer(s), %.1f ps expected at slow" \
        [[$pin getInst] getName] [$best getName] [um $best_distance] $best_lead $best_expected]
    incr index
}
global_connect
detailed_placement
estimate_parasitics -placement
foreach {pin original} $memory_clock_pins {
    puts [format "clock tree: %s clocked at %.1f ps at slow, registers' mean %.1f ps, aim %.1f ps" \
        [[$pin getInst] getName] [pin_arrival [pin_name $pin]] $register_mean $memory_target]
}

# CFG_CLK ROOT DELAY
# Both clocks enter aligned, so cfg_clk's tree is delayed at its root until its mean arrival is within the
# target of core_clk's at the slow corner, which keeps the crossings between the domains short of hold buffers.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set core_mean [mean_clock_arrival core_clk slow]
set cfg_port_net [[$block findBTerm cfg_clk] getNet]
lassign [center [[$block findBTerm cfg_clk] getBBox]] cfg_x cfg_y
set delay_master [[ord::get_db] findMaster $cfg_delay_buffer]
set added 0
while {[mean_clock_arrival cfg_clk slow] < $core_mean - $clock_match} {
    set sinks [lmap iterm [$cfg_port_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set buffer [odb::dbInst_create $block $delay_master clock_cfg_delay_$added]
    $buffer setLocation [expr {$cfg_x + [dbu $trunk_inset]}] [expr {$cfg_y + [dbu $trunk_inset]}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clock_cfg_delay_net_$added]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $cfg_port_net
    global_connect
    detailed_placement
    estimate_parasitics -placement
    incr added
    if {$added > 40} {
        error "clock tree: cfg_clk still early after $added delay buffers"
    }
}
puts [format "clock tree: mean arrival at slow, core_clk %.1f ps, cfg_clk %.1f ps after %d delay buffers" \
    $core_mean [mean_clock_arrival cfg_clk slow] $added]

# SCAN CHAINS BY CLOCK BRANCH
source flow/scan_restitch.tcl
global_connect

# TIMING REPAIR WITH THE TREE
# Port budgets follow the tree's mean arrival, so the constraints are read again with the tree built.
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin {*}$setup_repair_options
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
check_placement

save_stage 5_cts
