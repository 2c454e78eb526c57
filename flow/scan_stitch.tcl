# SCAN CHAINS BY LOCATION
# Chains 0 to 14 take the core_clk scan flops, chain 15 those of cfg_clk. The core_clk flops are cut into
# vertical stripes of equal count, one chain each; a chain runs up the west half of its stripe and down the
# east half, so that it starts and ends at the south edge, where its ports are.
set core_chains 15
set clock_of_chain {core_clk cfg_clk}

proc location {inst} {
    lassign [$inst getLocation] x y
    list [um $x] [um $y]
}

set flops_of_clock {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [lindex [clock_source [$inst findITerm CLK]] 0]
    if {$port ni $clock_of_chain} {
        error "scan stitch: [$inst getName] is clocked from '$port', not by core_clk or cfg_clk"
    }
    lassign [location $inst] x y
    dict lappend flops_of_clock $port [list $x $y [$inst getName]]
}

# Stripes of equal count (sizes differ by one at most), ordered west to east
proc cut {items parts} {
    set result {}
    set count [llength $items]
    for {set part 0} {$part < $parts} {incr part} {
        set first [expr {$part * $count / $parts}]
        set last [expr {($part + 1) * $count / $parts - 1}]
        lappend result [lrange $items $first $last]
    }
    return $result
}

# Up the west half, down the east half
proc chain_order {flops} {
    set halves [cut [lsort -real -index 0 [lsort -index 2 $flops]] 2]
    set up [lsort -real -increasing -index 1 [lsort -index 2 [lindex $halves 0]]]
    set down [lsort -real -decreasing -index 1 [lsort -index 2 [lindex $halves 1]]]
    concat $up $down
}

set core_flops [lsort -real -index 0 [lsort -index 2 [dict get $flops_of_clock core_clk]]]
set chains [lmap stripe [cut $core_flops $core_chains] { chain_order $stripe }]
lappend chains [chain_order [dict get $flops_of_clock cfg_clk]]

# Stripes go to the chain ports in order of the ports along the south edge
proc port_x {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    expr {[$box xMin] + [$box xMax]}
}
set core_ports {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend core_ports [list $chain [port_x "scan_in\[$chain\]"]]
}
set chain_numbers [concat [lmap entry [lsort -integer -index 1 $core_ports] { lindex $entry 0 }] 15]

# STITCH
# Each chain runs scan_in -> SI, QN -> next SI, last QN -> scan_out; the tie that drove scan_out in the RTL goes.
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

foreach number $chain_numbers flops $chains {
    set previous [port_net "scan_in\[$number\]"]
    foreach flop $flops {
        set inst [$block findInst [lindex $flop 2]]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set out [$block findBTerm "scan_out\[$number\]"]
    set old [$out getNet]
    $out disconnect
    $out connect $previous
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[string match TIE* [[$inst getMaster] getName]] && [llength [[$iterm getNet] getITerms]] == 1} {
                odb::dbInst_destroy $inst
            }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        } elseif {[$old getName] eq [$out getName]} {
            # Synthesis may share the port's tie with other constant inputs (memory write data), under the
            # port's name; kept under that name, the netlist would drive the port from the tie and the chain
            $old rename "scan_out_tie_$number"
        }
    }
    puts "scan stitch: chain $number has [llength $flops] flops"
}
