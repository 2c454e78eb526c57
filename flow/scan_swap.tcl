source flow/setup.tcl
source flow/settings.tcl
load_design 2_floorplan
set block [ord::get_db_block]

# RESET SYNCHRONIZERS
# Each synchronizer is two asynchronously cleared flops and two plain flops behind them; all four stay out of
# the chains. A plain flop belongs to one if its D comes, through buffers and inverters only, from a
# synchronizer flop.
proc is_flop {inst} { expr {[[$inst getMaster] getName] ne "" && [scan_twin [[$inst getMaster] getName]] ne ""} }
proc is_async_flop {inst} { string match DFFASR* [[$inst getMaster] getName] }
proc is_repeater {inst} { regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] }

proc source_of {iterm} {
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![is_repeater $inst]} { return $inst }
        set iterm [lindex [lmap input [$inst getITerms] {
            expr {[$input isInputSignal] ? $input : [continue]}}] 0]
    }
}

set synchronizer {}
foreach inst [$block getInsts] {
    if {[is_async_flop $inst]} { dict set synchronizer [$inst getName] async }
}
foreach stage {first second} {
    foreach inst [$block getInsts] {
        if {![is_flop $inst] || [dict exists $synchronizer [$inst getName]]} continue
        set source [source_of [$inst findITerm D]]
        if {$source ne "" && [dict exists $synchronizer [$source getName]]} {
            dict set synchronizer [$inst getName] $stage
        }
    }
}
set async_count [llength [lsearch -all [dict values $synchronizer] async]]
set plain_count [expr {[dict size $synchronizer] - $async_count}]
if {$async_count != 4 || $plain_count != 4} {
    error "scan swap: reset synchronizers with $async_count cleared and $plain_count plain flops, expected 4 and 4"
}
puts "scan swap: kept out [join [lsort [dict keys $synchronizer]] {, }]"

# SWAP
# A new instance of the scan twin takes the flop's name, place and nets; the scan input waits for stitching
# and is tied to scan_en's net meanwhile, so that no pin floats.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![is_flop $inst] || [dict exists $synchronizer [$inst getName]]} continue
    set name [$inst getName]
    set twin [[ord::get_db] findMaster [scan_twin [[$inst getMaster] getName]]]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename ${name}_plain
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
}

# CLOCK GATES
# Synthesis ties each gate's test enable low; in shift every gate must pass the clock, so it takes scan_en.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
}
puts "scan swap: $gates clock gates take scan_en on their test enable"

global_connect
puts "scan swap: $swapped flops now scan flops"

save_stage 3_scan
