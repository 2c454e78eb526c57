# SPARE CHECK
# Holds a layout (CHECK_DEF, the final DEF by default) to the committed spare table (SPARE_TABLE). For every
# spare of the table: present, same master (not resized), same place and orientation (not moved). Gates and
# ties: every input on its group's TIEHI or TIELO, every gate output unloaded, every tie driving only its own
# group's spare inputs. Flops: D on the group's TIELO, SE from scan_en through buffers, SI from a scan input
# port or another flop's QN, QN driving only the next scan link, CLK from the table's clock port with no clock
# gate on the way, and the flop in a scan chain of its clock (0-14 core_clk, 15 cfg_clk). Every spare in the
# layout is in the table, every group has the mix of the first, and the chains of each clock stay balanced
# within one flop.
# Prints one line per failure and a summary. Exit 0: pass; 1: a failure; 2: a file that cannot be read or
# parsed, or an error of the script itself (a check that cannot run fails).
# Usage (make check-spares): KIT=... CHECK_DEF=layout.def SPARE_TABLE=table.csv laypnr -exit scripts/check_spares.tcl
source [file join [file dirname [info script]] spare_lib.tcl]

set failures 0
proc fail {text} {
    puts "check_spares: FAIL $text"
    incr ::failures
}

proc read_table {path} {
    if {![file readable $path]} { error "cannot read the spare table $path" }
    set handle [open $path]
    set lines [split [read $handle] \n]
    close $handle
    set header ""
    set rows {}
    set number 0
    foreach line $lines {
        incr number
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {$header eq ""} {
            set header $line
            if {$header ne "group,instance,master,x,y,orient,clock"} { error "$path:$number: unexpected header '$line'" }
            continue
        }
        set fields [split $line ,]
        if {[llength $fields] != 7} { error "$path:$number: [llength $fields] fields, not 7: '$line'" }
        lassign $fields group name master x y orient clock
        if {![string is integer -strict $group] || ![string is double -strict $x] || ![string is double -strict $y] ||
            [spare_group_of $name] ne $group || $master eq "" || $orient eq ""} {
            error "$path:$number: unreadable line '$line'"
        }
        lappend rows $fields
    }
    if {$header eq "" || [llength $rows] == 0} { error "$path: no spare cells" }
    return $rows
}

proc main {} {
    set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "build/flow/final/revelry_sce.def"}]
    set table $::env(SPARE_TABLE)
    set rows [read_table $table]
    set block [spare_read_layout $def]
    set dbu [$block getDbUnitsPerMicron]
    puts "check_spares: $def against $table ([llength $rows] cells)"

    # Groups of the table: their cells and the mix of each
    set in_table [dict create]
    set mix [dict create]
    foreach row $rows {
        lassign $row group name master x y orient clock
        if {[dict exists $in_table $name]} { fail "$name: twice in the table" }
        dict set in_table $name $row
        regexp {^spare_[0-9]+_([a-z0-9]+)} $name -> tag
        dict lappend mix $group "$tag:$master"
    }
    set groups [lsort -integer [dict keys $mix]]
    set first_mix [lsort [dict get $mix [lindex $groups 0]]]
    foreach group $groups {
        set cells [lsort [dict get $mix $group]]
        if {$cells ne $first_mix} { fail "group $group: mix {$cells} differs from group [lindex $groups 0]'s" }
        foreach tie {tiehi tielo} {
            if {[lsearch -glob $cells "$tie:TIE*"] < 0} { fail "group $group: no $tie in the table" }
        }
    }

    # Every spare of the layout in the table
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[spare_group_of $name] ne "" && ![dict exists $in_table $name]} { fail "$name: in the layout, not in the table" }
    }

    set chains [spare_chains $block]
    set chain_of [dict create]
    set chain_sizes [dict create]
    dict for {number entry} $chains {
        lassign $entry flops ends
        if {$ends ne "scan_out\[$number\]"} { fail "chain $number: ends at '$ends', not scan_out\[$number\]" }
        foreach flop $flops { dict set chain_of $flop $number }
        dict set chain_sizes $number [llength $flops]
    }
    if {[dict size $chains] != 16} { fail "[dict size $chains] scan chains, not 16" }
    set core_sizes [lmap number [lsort -integer [dict keys $chain_sizes]] {
        expr {$number < 15 ? [dict get $chain_sizes $number] : [continue]}}]
    if {[llength $core_sizes] && [tcl::mathfunc::max {*}$core_sizes] - [tcl::mathfunc::min {*}$core_sizes] > 1} {
        fail "core_clk chains 0-14 unbalanced: $core_sizes flops"
    }

    set checked 0
    foreach row $rows {
        lassign $row group name master x y orient clock
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { fail "$name: missing from the layout"; continue }
        incr checked
        set now [[$inst getMaster] getName]
        if {$now ne $master} { fail "$name: master $now, the table has $master" }
        lassign [$inst getLocation] ix iy
        if {$ix != round($x * $dbu) || $iy != round($y * $dbu) || [$inst getOrient] ne $orient} {
            fail [format "%s: at (%.3f, %.3f) %s, the table has (%s, %s) %s" $name \
                [expr {$ix / double($dbu)}] [expr {$iy / double($dbu)}] [$inst getOrient] $x $y $orient]
        }
        set tiehi "spare_${group}_tiehi"
        set tielo "spare_${group}_tielo"
        set tie_pins [list "$tiehi/H" "$tielo/L"]
        if {[string match TIE* $master]} {
            # A tie drives only its own group's spare inputs
            set output [spare_output $inst]
            if {$output eq "" || [$output getNet] eq "NULL"} { fail "$name: output unconnected"; continue }
            foreach load [[$output getNet] getITerms] {
                if {$load eq $output} continue
                set other [[$load getInst] getName]
                if {[spare_group_of $other] ne $group} { fail "$name: drives $other/[[$load getMTerm] getName], not a spare of group $group" }
            }
            if {[llength [[$output getNet] getBTerms]]} { fail "$name: drives a port" }
            continue
        }
        if {[string match SDFH* $master]} {
            # D low, SE from scan_en, SI from the chain, QN to the next link only, CLK ungated from its clock
            set d [$inst findITerm D]
            set source [spare_source $d]
            if {[lindex $source 0] ne "pin" || [lindex $source 1] ne "$tielo/L" || [lindex $source 2] != 0} {
                fail "$name: D from {$source}, not from $tielo"
            }
            set source [spare_source [$inst findITerm SE]]
            if {[lrange $source 0 1] ne {port scan_en} || [lindex $source 2] % 2} {
                fail "$name: SE from {$source}, not from scan_en"
            }
            set source [spare_source [$inst findITerm SI]]
            if {!([lindex $source 0] eq "port" && [string match scan_in* [lindex $source 1]]) &&
                !([lindex $source 0] eq "pin" && [string match */QN [lindex $source 1]] &&
                  [string match SDFH* [[[$block findInst [file dirname [lindex $source 1]]] getMaster] getName]])} {
                fail "$name: SI from {$source}, not from a scan link"
            }
            set loads [spare_loads [$inst findITerm QN]]
            if {[llength $loads] != 1 || !([string match */SI [lindex $loads 0 1]] ||
                                           [string match scan_out* [lindex $loads 0 1]])} {
                fail "$name: QN drives {$loads}, not the next scan link alone"
            }
            set clk [$inst findITerm CLK]
            lassign [spare_clock_source $clk] port gated
            if {$port ne $clock || $gated} { fail "$name: CLK from '$port' (gated $gated), the table has $clock ungated" }
            set driver [expr {[$clk getNet] eq "NULL" ? "" : [spare_driver [$clk getNet]]}]
            if {$driver ne "" && ![spare_is_repeater [$driver getInst]]} {
                fail "$name: CLK driven by [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName]), not a clock buffer"
            }
            if {![dict exists $chain_of $name]} {
                fail "$name: in no scan chain"
            } else {
                set number [dict get $chain_of $name]
                set of_clock [expr {$clock eq "cfg_clk" ? $number == 15 : $number < 15}]
                if {!$of_clock} { fail "$name: in chain $number, not a chain of $clock" }
            }
            continue
        }
        # A gate: every input on a tie of its group, the output unloaded
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
                set driver [expr {$net eq "NULL" ? "" : [spare_driver $net]}]
                set from [expr {$driver eq "" ? "nothing" : "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}]
                if {$from ni $tie_pins} { fail "$name/$pin: driven by $from, not by $tiehi or $tielo" }
            } elseif {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
                if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                    fail "$name/$pin: drives [expr {[llength [$net getITerms]] - 1}] pins and [llength [$net getBTerms]] ports"
                }
            }
        }
    }
    set flops [llength [lsearch -all -index 2 -glob $rows SDFH*]]
    set sizes [lmap number [lsort -integer [dict keys $chain_sizes]] { dict get $chain_sizes $number }]
    puts "check_spares: [llength $groups] groups, $checked of [llength $rows] cells found, $flops flops; chain lengths $sizes"
    if {$::failures} {
        puts "check_spares: FAIL, $::failures failures"
        exit 1
    }
    puts "check_spares: PASS"
    exit 0
}

if {[catch main message]} {
    puts "check_spares: FAIL, cannot run: $message"
    exit 2
}
