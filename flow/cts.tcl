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
# From the port at the southwest corner, strong LVT buffers run north up the west strip and then east to the
# centre of the count banks; every core_clk sink hangs below the trunk's last buffer.
set port_net [[$block findBTerm core_clk] getNet]
lassign [center [[$block findBTerm core_clk] getBBox]] port_x port_y
set bank_boxes [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "fakeram_256x64" ? [$inst getBBox] : [continue]}}]
set centre_x [expr {([tcl::mathfunc::min {*}[lmap b $bank_boxes {$b xMin}]] + [tcl::mathfunc::max {*}[lmap b $bank_boxes {$b xMax}]]) / 2}]
set centre_y [expr {([tcl::mathfunc::min {*}[lmap b $bank_boxes {$b yMin}]] + [tcl::mathfunc::max {*}[lmap b $bank_boxes {$b yMax}]]) / 2}]
set west_x [expr {$port_x + [dbu $trunk_inset]}]

set trunk_points [list [list $west_x [expr {$port_y + [dbu $trunk_inset]}]]]
set length [expr {abs($centre_y - $port_y) + abs($centre_x - $west_x)}]
set count [expr {max(1, int(ceil($length / double([dbu $trunk_step]))))}]
for {set i 1} {$i <= $count} {incr i} {
    set travelled [expr {$i * $length / double($count)}]
    set rise [expr {min($travelled, $centre_y - $port_y)}]
    set run [expr {$travelled - $rise}]
    lappend trunk_points [list [expr {round($west_x + $run)}] [expr {round($port_y + $rise)}]]
}

set sinks [lmap iterm [$port_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
set input $port_net
set index 0
foreach point $trunk_points {
    set master [[ord::get_db] findMaster [expr {$index == 0 ? $trunk_root_buffer : $trunk_buffer}]]
    set buffer [odb::dbInst_create $block $master clock_trunk_$index]
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set output [odb::dbNet_create $block clock_trunk_net_$index]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    set input $output
    incr index
}
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $input
}
set core_tap $input
global_connect
puts [format "clock tree: core_clk trunk of %d buffers over %.0f um to (%.1f, %.1f)" \
    [llength $trunk_points] [um $length] [um $centre_x] [um $centre_y]]

# TREES
# The tree builder takes the trunk as the design's own buffers and balances every branch below it, gated ones
# included, counting the time through the trunk and the clock gates.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_skew_target

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each memory takes the leaf net of core_clk whose driver is nearest to its clock pin.
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set flops [llength [lmap iterm [$net getITerms] {
        expr {[string match SDFH* [[[$iterm getInst] getMaster] getName]] ? 1 : [continue]}}]]
    if {$flops == 0 || [clock_source [[$driver getInst] findITerm A]] ne {core_clk 0}} continue
    lappend leaves $net [center [[$driver getInst] getBBox]]
}
foreach {pin original} $memory_clock_pins {
    if {$original ne [$port_net getName]} {
        error "clock tree: [[$pin getInst] getName] was clocked by $original, not by core_clk"
    }
    lassign [center [$pin getBBox]] px py
    set best ""
    set best_distance 1e18
    foreach {net position} $leaves {
        lassign $position lx ly
        set distance [expr {abs($lx - $px) + abs($ly - $py)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $pin connect $best
}

# TIMING REPAIR WITH THE TREE
# Port budgets follow the tree's mean arrival, so the constraints are read again with the tree built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

save_stage 5_cts
