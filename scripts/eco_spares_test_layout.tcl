# TEST LAYOUT FOR THE ECO SPARE CHECK
# Makes a layout that agrees with a list of used spares (make eco-check-spares-faults): reads a DEF, moves
# every listed pin of each listed spare onto its listed net, and writes the DEF. An input pin's net must exist
# in the layout; an output's net is made when it does not. Only the connections change: no cell, wire or via
# is added, moved or removed (the test layout is not routed to its new connections).
# Exit 0: written; 2: a file that cannot be read, a row that names no pin or no net, or an error.
# Usage: KIT=... TEST_DEF=in.def TEST_USED=used.csv TEST_OUT=out.def laypnr -exit scripts/eco_spares_test_layout.tcl
source [file join [file dirname [info script]] spare_lib.tcl]

proc main {} {
    set block [spare_read_layout $::env(TEST_DEF)]
    set handle [open $::env(TEST_USED)]
    set lines [split [read $handle] \n]
    close $handle
    set header ""
    foreach line $lines {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {$header eq ""} { set header $line; continue }
        lassign [split $line ,] name master pin net_name
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "no instance $name" }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "no pin $name/$pin" }
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            if {![$iterm isOutputSignal]} { error "no net $net_name for the input $name/$pin" }
            set net [odb::dbNet_create $block $net_name]
        }
        set old [$iterm getNet]
        set from [expr {$old eq "NULL" ? "no net" : "net [$old getName]"}]
        $iterm disconnect
        $iterm connect $net
        puts "eco_spares_test_layout: $name/$pin from $from to net $net_name"
    }
    if {$header ne "instance,master,pin,net"} { error "$::env(TEST_USED): unexpected header '$header'" }
    write_def $::env(TEST_OUT)
    puts "eco_spares_test_layout: wrote $::env(TEST_OUT)"
}

if {[catch main message]} {
    puts "eco_spares_test_layout: FAIL, cannot run: $message"
    exit 2
}
exit 0
