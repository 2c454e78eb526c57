# SPARE CHECK
# Holds a layout to the committed spare table (SPARE_TABLE) and to the mix of flow/spares.tcl. The layout is
# a DEF (CHECK_DEF, the final DEF by default) or a database (CHECK_DB, read instead of CHECK_DEF when given).
# For every spare of the table: present, same master (not resized), an LVT master (_ASAP7_75t_L), same place
# and orientation (not moved). Gates and ties: every input on its group's tie of the level that the gate kind
# asks (flow/spares.tcl, Ties: NAND and OAI inputs low, NOR and AOI inputs high, every other gate low), every
# gate output unloaded, every tie driving only its own group's spare inputs. Flops: D on the group's TIELO,
# SE from scan_en through buffers, SI from a scan input port or another flop's QN, QN driving only the next
# scan link, CLK from the table's clock port with no clock gate on the way, and the flop in a scan chain of
# its clock (0-14 core_clk, 15 cfg_clk). Every spare in the layout is in the table, every group of the table
# has the mix that flow/spares.tcl defines (spare_mix, read from that file, with names and masters), and the
# chains of each clock stay balanced within one flop. A database also carries the dont_touch flags, which a
# DEF does not: there every gate, tie and tie net must be dont_touch and no flop may be (flow/spares.tcl).
# Prints one line per failure and a summary. Exit 0: pass; 1: a failure; 2: a file that cannot be read or
# parsed, or an error of the script itself (a check that cannot run fails).
# Used spares (the layout of a metal-only ECO, as release 1.4's at commit 4122d08): CHECK_SPARES_USED names a
# list of the spares that an ECO has used, one row per signal pin with the net it connects to
# (instance,master,pin,net). A listed spare is held to the table (present, same master, place and orientation,
# LVT) and to the list: its master is the listed one, each of its signal pins is listed and on exactly its
# listed net (names compared without DEF escapes). A used gate is held to nothing else; a used flop also keeps
# the flop rules above but for D and for QN's other loads (SE from scan_en, SI from a scan link, QN to exactly
# one next scan link, CLK ungated from its clock through clock buffers, in a chain of its clock), and every used
# spare keeps its dont_touch flag on a database (gates set, flops clear). Every other spare keeps all the rules,
# and a tie may drive no pin of a used spare. Without CHECK_SPARES_USED the check is the base check of make
# check-spares, unchanged.
# Usage (make check-spares): KIT=... CHECK_DEF=layout.def | CHECK_DB=layout.odb SPARE_TABLE=table.csv
#   [CHECK_SPARES_USED=used.csv] laypnr -exit scripts/check_spares.tcl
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

# The list of used spares: comment lines ('#'), the header instance,master,pin,net, one row per signal pin.
# Returns a dict instance -> {master MASTER pins {PIN NET ...}}; a pin listed twice or an instance with two
# masters is a failure, an unreadable line an error.
proc read_used {path} {
    if {![file readable $path]} { error "cannot read the list of used spares $path" }
    set handle [open $path]
    set lines [split [read $handle] \n]
    close $handle
    set header ""
    set used [dict create]
    set number 0
    foreach line $lines {
        incr number
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {$header eq ""} {
            set header $line
            if {$header ne "instance,master,pin,net"} { error "$path:$number: unexpected header '$line'" }
            continue
        }
        set fields [split $line ,]
        if {[llength $fields] != 4} { error "$path:$number: [llength $fields] fields, not 4: '$line'" }
        lassign $fields name master pin net
        if {$name eq "" || $master eq "" || $pin eq ""} { error "$path:$number: unreadable line '$line'" }
        if {![dict exists $used $name]} {
            dict set used $name [dict create master $master pins [dict create]]
        } elseif {[dict get $used $name master] ne $master} {
            fail "$name: listed as [dict get $used $name master] and as $master ($path:$number)"
        }
        if {[dict exists $used $name pins $pin]} { fail "$name/$pin: listed twice ($path:$number)"; continue }
        dict set used $name pins $pin $net
    }
    if {$header eq ""} { error "$path: no header instance,master,pin,net" }
    return $used
}

# A used spare against its rows of the list: the listed master, every signal pin listed, each on its listed net
proc check_used {inst name master entry list} {
    if {[dict get $entry master] ne $master} { fail "$name: master [dict get $entry master] in $list, the table has $master" }
    set pins [dict get $entry pins]
    set signal {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin [$mterm getName]
        lappend signal $pin
        set net [$iterm getNet]
        set now [expr {$net eq "NULL" ? "" : [string map {\\ ""} [$net getName]]}]
        if {![dict exists $pins $pin]} { fail "$name/$pin: on net '$now', not in $list"; continue }
        set listed [string map {\\ ""} [dict get $pins $pin]]
        if {$listed eq ""} { fail "$name/$pin: listed with no net"; continue }
        if {$now ne $listed} { fail "$name/$pin: on net '$now', $list has $listed" }
    }
    dict for {pin net} $pins {
        if {$pin ni $signal} { fail "$name/$pin: in $list, not a signal pin of $master" }
    }
}

# The mix of one group as flow/spares.tcl defines it: the figure spare_mix alone, read from that file and
# evaluated in a safe interpreter, so that nothing else of the placement script runs here. Returns a dict
# instance suffix (nand2_0, tiehi) -> {master tie}, where tie is lo, hi, flop or tie.
proc read_spare_mix {path} {
    if {![file readable $path]} { error "cannot read $path" }
    set handle [open $path]
    set lines [split [read $handle] \n]
    close $handle
    set command ""
    foreach line $lines {
        if {$command eq "" && ![regexp {^set spare_mix } $line]} continue
        append command $line \n
        if {[info complete $command]} break
    }
    if {$command eq "" || ![info complete $command]} { error "$path: no complete 'set spare_mix' command" }
    set safe [interp create -safe]
    set failed [catch {$safe eval $command} mix]
    interp delete $safe
    if {$failed} { error "$path: spare_mix cannot be read: $mix" }
    if {[llength $mix] == 0 || [llength $mix] % 4} { error "$path: spare_mix is not a list of name, master, count, tie" }
    set cells [dict create]
    foreach {tag master count tie} $mix {
        if {![string is integer -strict $count] || $count < 1 || $tie ni {lo hi flop tie}} {
            error "$path: unreadable spare_mix entry '$tag $master $count $tie'"
        }
        for {set index 0} {$index < $count} {incr index} {
            dict set cells [expr {$tie eq "tie" ? $tag : "${tag}_$index"}] [list $master $tie]
        }
    }
    return $cells
}

# The tie level of a gate's inputs by its kind (flow/spares.tcl, Ties): the series stack of a NAND or OAI is
# the n-channel pull-down, off with its inputs low; that of a NOR or AOI the p-channel pull-up, off with them
# high; INV, BUF, XOR2 and XNOR2 have none and go low.
proc tie_level {master} {
    if {[regexp {^(NAND|OAI)} $master]} { return lo }
    if {[regexp {^(NOR|AOI)} $master]} { return hi }
    return lo
}

proc main {} {
    set database [expr {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""}]
    if {$database} {
        set layout $::env(CHECK_DB)
    } else {
        set layout [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "build/flow/final/revelry_sce.def"}]
    }
    set table $::env(SPARE_TABLE)
    set rows [read_table $table]
    set mix_file [file join [file dirname [info script]] .. flow spares.tcl]
    set group_mix [read_spare_mix $mix_file]
    set used_list [expr {[info exists ::env(CHECK_SPARES_USED)] ? $::env(CHECK_SPARES_USED) : ""}]
    set used [expr {$used_list eq "" ? [dict create] : [read_used $used_list]}]
    set block [expr {$database ? [spare_read_database $layout] : [spare_read_layout $layout]}]
    set dbu [$block getDbUnitsPerMicron]
    puts "check_spares: $layout against $table ([llength $rows] cells) and the mix of flow/spares.tcl\
        ([dict size $group_mix] cells a group); dont_touch [expr {$database ? "checked" : "not checked (a DEF has none)"}]"
    if {$used_list ne ""} {
        set pins [tcl::mathop::+ 0 {*}[lmap name [dict keys $used] { dict size [dict get $used $name pins] }]]
        puts "check_spares: used spares from $used_list: [dict size $used] ($pins pins), held to that list;\
            the other spares to the release 1.3 rules"
    }

    # The mix itself: every master LVT, and every gate's tie the level that its kind asks
    dict for {suffix entry} $group_mix {
        lassign $entry master tie
        if {![string match *_ASAP7_75t_L $master]} { fail "flow/spares.tcl: $suffix is $master, not an LVT master" }
        if {$tie in {lo hi} && $tie ne [tie_level $master]} {
            fail "flow/spares.tcl: $suffix ($master) tied $tie, its kind asks [tie_level $master]"
        }
    }

    # Groups of the table: each has the cells of the mix, by name and master, and no other
    set in_table [dict create]
    set mix [dict create]
    foreach row $rows {
        lassign $row group name master x y orient clock
        if {[dict exists $in_table $name]} { fail "$name: twice in the table" }
        dict set in_table $name $row
        regexp {^spare_[0-9]+_(.+)$} $name -> suffix
        dict set mix $group $suffix $master
    }
    foreach name [dict keys $used] {
        if {![dict exists $in_table $name]} { fail "$name: in $used_list, not a spare of the table" }
    }
    set groups [lsort -integer [dict keys $mix]]
    foreach group $groups {
        set cells [dict get $mix $group]
        dict for {suffix entry} $group_mix {
            set master [lindex $entry 0]
            if {![dict exists $cells $suffix]} {
                fail "group $group: no spare_${group}_$suffix ($master) in the table"
            } elseif {[dict get $cells $suffix] ne $master} {
                fail "group $group: spare_${group}_$suffix is [dict get $cells $suffix] in the table, the mix has $master"
            }
        }
        dict for {suffix master} $cells {
            if {![dict exists $group_mix $suffix]} { fail "group $group: spare_${group}_$suffix ($master) is not in the mix" }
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
        if {![string match *_ASAP7_75t_L $now]} { fail "$name: master $now is not LVT (_ASAP7_75t_L)" }
        # dont_touch (a database only): gates and ties keep it, flops must not have it (ODB-0370)
        if {$database} {
            set flop [string match SDFH* $now]
            if {$flop && [$inst isDoNotTouch]} { fail "$name: a flop marked dont_touch" }
            if {!$flop && ![$inst isDoNotTouch]} { fail "$name: not dont_touch" }
        }
        lassign [$inst getLocation] ix iy
        if {$ix != round($x * $dbu) || $iy != round($y * $dbu) || [$inst getOrient] ne $orient} {
            fail [format "%s: at (%.3f, %.3f) %s, the table has (%s, %s) %s" $name \
                [expr {$ix / double($dbu)}] [expr {$iy / double($dbu)}] [$inst getOrient] $x $y $orient]
        }
        set is_used [dict exists $used $name]
        if {$is_used} {
            check_used $inst $name $now [dict get $used $name] $used_list
            # A used gate is held to its list alone; a used flop also keeps its clock and scan link below.
            if {![string match SDFH* $master]} continue
        }
        set tiehi "spare_${group}_tiehi"
        set tielo "spare_${group}_tielo"
        set tie_pins [dict create hi "$tiehi/H" lo "$tielo/L"]
        if {[string match TIE* $master]} {
            # A tie drives only its own group's spare inputs
            set output [spare_output $inst]
            if {$output eq "" || [$output getNet] eq "NULL"} { fail "$name: output unconnected"; continue }
            foreach load [[$output getNet] getITerms] {
                if {$load eq $output} continue
                set other [[$load getInst] getName]
                if {[spare_group_of $other] ne $group} { fail "$name: drives $other/[[$load getMTerm] getName], not a spare of group $group" }
                if {[dict exists $used $other]} { fail "$name: drives $other/[[$load getMTerm] getName], a used spare" }
            }
            if {[llength [[$output getNet] getBTerms]]} { fail "$name: drives a port" }
            if {$database && ![[$output getNet] isDoNotTouch]} { fail "$name: its net [[$output getNet] getName] is not dont_touch" }
            continue
        }
        if {[string match SDFH* $master]} {
            # D low, SE from scan_en, SI from the chain, QN to the next link only, CLK ungated from its clock.
            # A used flop: D and QN's other loads as its list has them, the rest as an unused one.
            set d [$inst findITerm D]
            set source [spare_source $d]
            if {!$is_used && ([lindex $source 0] ne "pin" || [lindex $source 1] ne "$tielo/L" || [lindex $source 2] != 0)} {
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
            set links [lmap load $loads {
                if {!([string match */SI [lindex $load 1]] || [string match scan_out* [lindex $load 1]])} continue
                set load
            }]
            if {$is_used && [llength $links] != 1} {
                fail "$name: QN reaches [llength $links] scan links, not the next one alone"
            } elseif {!$is_used && ([llength $loads] != 1 || [llength $links] != 1)} {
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
        # A gate: every input on its group's tie of the level that the gate's kind asks, the output unloaded
        set level [tie_level $now]
        set tie_name [expr {$level eq "hi" ? $tiehi : $tielo}]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
                set driver [expr {$net eq "NULL" ? "" : [spare_driver $net]}]
                set from [expr {$driver eq "" ? "nothing" : "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}]
                if {$from ne [dict get $tie_pins $level]} { fail "$name/$pin: driven by $from, not by $tie_name (tied $level)" }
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
    if {$used_list ne ""} {
        puts "check_spares: [dict size $used] used spares held to $used_list, [expr {[llength $rows] - [dict size $used]}] others to the release 1.3 rules"
    }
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
