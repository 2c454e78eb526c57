# Delay of a spare stage and of a micron of wire at SS, measured on the paths through release 1.4's gated N
# lines: each N line of the copy interval passes a spare NOR2 (its other input the exempt window) and a spare
# inverter, INV(NOR2(N_n, window)). For each NOR2 whose inputs take the exempt window net (EXEMPT_NET), the
# script reports at the slow corner, on the layout's own extraction (FLOW_DIR/8_eco.spef):
#   - the worst setup path through the chain's input and the inverter's output (report_checks with input pins);
#   - each net of the chain (into the NOR2, NOR2 to inverter, inverter to its loads): its routed length and
#     the wire delay into the load pin on that path;
#   - each spare cell's delay on that path (its output pin's line, which carries its routed load).
# It prints the mean and the largest cell delay and wire delay per um over the chains. Run on release 1.4's
# ECO'd database (a build of commit 4122d08: make signoff there writes build/eco/8_eco.odb):
#   FLOW_DIR=<that build>/eco KIT=<that build>/kit/asap7 TOP=revelry_sce THREADS=4 REPORT_CORNERS=slow \
#     laypnr -exit -no_splash scripts/spare_stage_delays.tcl
source flow/setup.tcl
read_db $build/8_eco.odb
source_parasitics
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set corner [lindex $corners 0]
read_spef -corner $corner $build/8_eco.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set exempt [expr {[info exists ::env(EXEMPT_NET)] ? $::env(EXEMPT_NET) : "u_copy_seq.eco_exempt_window"}]

# Routed length of a net, from its wire's segments
proc routed_um {name} {
    global block dbu
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        puts "spare_stage_delays: FAIL net $name has no wire"
        exit 1
    }
    return [expr {[[$net getWire] getLength] / double($dbu)}]
}

# The worst setup path through a chain, as report_checks prints it with input pins: each input pin's line
# carries the wire delay into it, each output pin's line the cell's delay
proc path_lines {from_pin to_pin} {
    with_output_to_variable text {
        report_checks -through $from_pin -through $to_pin -path_delay max -fields {input_pins} -digits 2 -format full
    }
    set lines {}
    foreach line [split $text \n] {
        if {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> delay time pin cell]} {
            lappend lines [list $pin $delay]
        }
    }
    return $lines
}

proc delay_at {lines pin} {
    foreach entry $lines {
        if {[lindex $entry 0] eq $pin} { return [lindex $entry 1] }
    }
    puts "spare_stage_delays: FAIL pin $pin is not on the reported path"
    exit 1
}

set cells {}
set wires {}
set found 0
foreach pin [get_pins -of_objects [get_nets $exempt]] {
    set inst [get_cells -of_objects $pin]
    if {[get_property $inst ref_name] ne "NOR2x1_ASAP7_75t_L" || ![string match spare_* [get_full_name $inst]]} continue
    set nor [get_full_name $inst]
    set other [expr {[get_property $pin lib_pin_name] eq "A" ? "B" : "A"}]
    set in_pin [get_pins $nor/$other]
    set in_net [get_nets -of_objects $in_pin]
    set in_driver [get_pins -of_objects $in_net -filter "direction == output"]
    set nor_out [get_pins $nor/Y]
    set mid_net [get_nets -of_objects $nor_out]
    set inv_in [get_pins -of_objects $mid_net -filter "direction == input"]
    if {[llength $inv_in] != 1} continue
    set inv [get_full_name [get_cells -of_objects $inv_in]]
    if {![string match INVx* [get_property [get_cells $inv] ref_name]]} continue
    set inv_out [get_pins $inv/Y]
    set out_net [get_nets -of_objects $inv_out]
    incr found
    set inv_load [lindex [get_pins -of_objects $out_net -filter "direction == input"] 0]
    set lines [path_lines $in_pin $inv_out]
    set nor_delay [delay_at $lines $nor/Y]
    set inv_delay [delay_at $lines $inv/Y]
    lappend cells $nor_delay $inv_delay
    set line [format "chain %s: %s (%s) -> %s -> %s -> %s" [get_full_name $in_net] [get_full_name $in_driver] \
        [get_property [get_cells -of_objects $in_driver] ref_name] $nor $inv [get_full_name $out_net]]
    puts $line
    puts [format "  cell %s %.1f ps, cell %s %.1f ps" $nor $nor_delay $inv $inv_delay]
    foreach {name driver loads} [list [get_full_name $in_net] $in_driver $in_pin \
                                       [get_full_name $mid_net] $nor_out $inv_in \
                                       [get_full_name $out_net] $inv_out \
                                       [get_pins -of_objects $out_net -filter "direction == input"]] {
        set um [routed_um $name]
        set on_path ""
        foreach load $loads {
            foreach entry $lines {
                if {[lindex $entry 0] eq [get_full_name $load]} { set on_path $load }
            }
        }
        set d [delay_at $lines [get_full_name $on_path]]
        lappend wires $um $d
        puts [format "  net %s: %.1f um routed, wire delay %.2f ps to %s on the path (%d loads)" $name $um $d [get_full_name $on_path] [llength $loads]]
    }
}
if {$found == 0} {
    puts "spare_stage_delays: FAIL no spare NOR2 on $exempt"
    exit 1
}
set sum 0.0
set max 0.0
foreach d $cells {
    set sum [expr {$sum + $d}]
    if {$d > $max} { set max $d }
}
set length 0.0
set delay 0.0
set max_per_um 0.0
foreach {um d} $wires {
    set length [expr {$length + $um}]
    set delay [expr {$delay + $d}]
    if {$um > 1.0 && $d / $um > $max_per_um} { set max_per_um [expr {$d / $um}] }
}
puts [format "spare_stage_delays: %d chains, %d stages: mean %.1f ps a stage, largest %.1f ps" $found [llength $cells] \
    [expr {$sum / [llength $cells]}] $max]
puts [format "spare_stage_delays: wire %.1f um, %.2f ps: %.4f ps a um over all nets, largest %.4f ps a um (nets over 1 um)" \
    $length $delay [expr {$delay / $length}] $max_per_um]
