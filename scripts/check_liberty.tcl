# LIBERTY MODEL AGAINST THE BLOCK'S OWN TIMING
# In the stand-alone timer (STA in tools/tools.mk), one corner a run, in two parts (CHECK_PART):
#   flat   the final netlist with its SPEF and the view constraints of the corner: picks a few ports of each
#          group and writes their setup and hold slack, rise and fall, with the ports of the netlist;
#          and the least period of each clock, register to register;
#   model  the Liberty model (CHECK_LIB) as one instance in a wrapper with the same ports and the same
#          constraints: the same slacks, and the same least period in the model's minimum_period, must
#          come out. The model's delay arcs are written without the 5% derates, which the constraints put
#          back here, while its setup and hold checks hold them already; the memories' derates name cells
#          that the wrapper does not have, and are left out. The model may
#          be at most CHECK_OPTIMISM_PS (default 3) better than the netlist and at most CHECK_PESSIMISM_PS
#          (default 20) worse. The model is written by the flow's own timer (PNR), which on the final
#          layout of commit 73f6729 differed from STA's by up to 15.6 ps at the sampled ports
#          (host_req_ready hold at SS), where the model came within 0.5 ps of the flow timer's own figure.
# Inputs: KIT, TOP, CHECK_CORNER (ss, tt, ff), CHECK_SDC (view constraints), CHECK_NETLIST, CHECK_SPEF,
# CHECK_LIB, CHECK_DIR (the run's own folder). Prints 'check_liberty: PASS ...' or each fault and
# 'check_liberty: FAIL ...', and exits 1 on a fault or on anything that keeps it from comparing.
set top $::env(TOP)
set corner $::env(CHECK_CORNER)
set dir $::env(CHECK_DIR)
set part $::env(CHECK_PART)
set optimism [expr {[info exists ::env(CHECK_OPTIMISM_PS)] ? $::env(CHECK_OPTIMISM_PS) : 3.0}]
set pessimism [expr {[info exists ::env(CHECK_PESSIMISM_PS)] ? $::env(CHECK_PESSIMISM_PS) : 20.0}]
set groups {host_req_* fwd_* copy_* meta_* upd_* remap_* s_axi_*}
set figures {slack_max_rise slack_max_fall slack_min_rise slack_min_fall}
file mkdir $dir

proc stop {text} {
    puts "check_liberty: FAIL $::corner: $text"
    exit 1
}

# The view constraints of this corner, less what the part must not read
proc read_view_sdc {drop} {
    global dir corner
    set in [open $::env(CHECK_SDC)]
    set text [read $in]
    close $in
    set kept {}
    foreach line [split $text \n] {
        if {[regexp $drop $line]} continue
        lappend kept $line
    }
    set copy $dir/view_${corner}_$::part.sdc
    set out [open $copy w]
    puts $out [join $kept \n]
    close $out
    set ::view_corner $corner
    read_sdc $copy
}

proc port_figures {name} {
    global figures
    set port [get_ports $name]
    return [lmap figure $figures {get_property $port $figure}]
}

if {$part eq "flat"} {
    # FLAT: the routed netlist with its extraction
    set process [dict get {ss SS tt TT ff FF} $corner]
    set lib_dir $::env(KIT)/lib/NLDM
    set cell_groups {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz
                     OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib}
    foreach vt {L SL} {
        foreach group $cell_groups {
            read_liberty $lib_dir/asap7sc7p5t_[format $group ${vt}VT $process]
        }
    }
    foreach macro {fakeram_256x64 fakeram7_64x256 fakeram7_256x32} {
        read_liberty $lib_dir/$macro.lib
    }
    read_verilog $::env(CHECK_NETLIST)
    link_design $top
    read_spef $::env(CHECK_SPEF)
    read_view_sdc {^$}

    # Ports of the netlist, for the wrapper of the other part
    set out [open $dir/ports.txt w]
    foreach port [get_ports *] {
        puts $out [list [get_full_name $port] [get_property $port direction]]
    }
    close $out

    # A few timed ports of each group and direction: the first, the middle and the last by name that have a
    # path. Unread inputs and constant outputs have none.
    proc timed {port direction} {
        set way [expr {$direction eq "input" ? "-from" : "-to"}]
        return [llength [find_timing_paths $way [get_ports $port] -path_delay min_max]]
    }
    set out [open $dir/flat_$corner.txt w]
    set sampled 0
    set of_group {}
    foreach group $groups {
        foreach direction {input output} {
            set names {}
            foreach port [get_ports $group] {
                if {[get_property $port direction] eq $direction} { lappend names [get_full_name $port] }
            }
            set names [lsort -dictionary $names]
            set count [llength $names]
            set middle [expr {$count / 2}]
            set orders [list [lsort -integer [lsearch -all $names *]] \
                [lsort -integer -decreasing [lsearch -all $names *]] \
                [lsort -integer -command {apply {{a b} {upvar middle m; expr {abs($a - $m) - abs($b - $m)}}}} \
                    [lsearch -all $names *]]]
            set picks {}
            foreach order $orders {
                foreach index $order {
                    set name [lindex $names $index]
                    if {$name in $picks} break
                    if {[timed $name $direction]} { lappend picks $name; break }
                }
            }
            foreach name $picks {
                puts $out [list $group $name {*}[port_figures $name]]
                incr sampled
                dict incr of_group $group
            }
        }
        if {![dict exists $of_group $group]} { stop "no timed port matches $group" }
    }
    close $out

    # Least period of each clock between registers
    with_output_to_variable text { report_clock_min_period }
    set out [open $dir/flat_${corner}_period.txt w]
    foreach {all clock period} [regexp -all -inline {(\S+) period_min = ([-0-9.]+)} $text] {
        puts $out [list $clock $period]
    }
    close $out
    puts "check_liberty: $corner flat figures of $sampled ports in $dir/flat_$corner.txt"
    exit 0
}

if {$part ne "model"} { stop "CHECK_PART is '$part', not flat or model" }

# MODEL: one instance of the Liberty cell between the same ports
if {![file exists $dir/flat_$corner.txt]} { stop "no flat figures in $dir/flat_$corner.txt; run the flat part first" }
read_liberty $::env(CHECK_LIB)

set in [open $dir/ports.txt]
set widths {}
set directions {}
foreach line [split [string trim [read $in]] \n] {
    lassign $line name direction
    if {$direction ni {input output}} continue
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
        dict set widths $base [expr {max($bit + 1, [dict exists $widths $base] ? [dict get $widths $base] : 0)}]
    } else {
        dict set widths $name 0
    }
    dict set directions [expr {[regexp {^(.*)\[[0-9]+\]$} $name -> base] ? $base : $name}] $direction
}
close $in
set wrapper $dir/wrapper_$corner.v
set out [open $wrapper w]
puts $out "module ${top}_wrapper ([join [dict keys $widths] {, }]);"
dict for {name width} $widths {
    set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $out "  [dict get $directions $name] $range$name;"
}
puts $out "  $top u_block ([join [lmap name [dict keys $widths] {format ".%s(%s)" $name $name}] {, }]);"
puts $out "endmodule"
close $out
read_verilog $wrapper
link_design ${top}_wrapper
if {[llength [get_cells u_block]] != 1 || [get_property [get_lib_cells -of_objects [get_cells u_block]] name] ne $top} {
    stop "the wrapper's instance is not the model's cell $top"
}
read_view_sdc {^\s*(current_design\M|set_timing_derate .*get_lib_cells)}

# COMPARISON
# A figure is a slack: the model's minus the netlist's is its optimism.
set compared 0
set faults 0
set worst_better 0.0
set worst_worse 0.0
proc compare {what flat model} {
    global compared faults worst_better worst_worse optimism pessimism corner
    incr compared
    if {$flat eq "INF" || $model eq "INF"} {
        if {$flat ne $model} {
            incr faults
            puts "check_liberty: $corner $what: netlist $flat, model $model"
        }
        return
    }
    set gap [expr {$model - $flat}]
    set worst_better [expr {max($worst_better, $gap)}]
    set worst_worse [expr {max($worst_worse, -$gap)}]
    if {$gap > $optimism || -$gap > $pessimism} {
        incr faults
        puts [format "check_liberty: %s %s: netlist %.1f, model %.1f ps (%+.1f)" $corner $what $flat $model $gap]
    } elseif {[info exists ::env(CHECK_VERBOSE)]} {
        puts [format "check_liberty: %s %s: netlist %.1f, model %.1f ps" $corner $what $flat $model]
    }
}
set in [open $dir/flat_$corner.txt]
set ports 0
foreach line [split [string trim [read $in]] \n] {
    set name [lindex $line 1]
    foreach figure $figures flat [lrange $line 2 end] model [port_figures $name] {
        compare "$name $figure" $flat $model
    }
    incr ports
}
close $in

# Least period: minimum_period of the model's clock pins against the netlist's; a longer period is worse.
set in [open $::env(CHECK_LIB)]
set model_period {}
set pin ""
set wanted 0
foreach line [split [read $in] \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} { set pin $name; set wanted 0 }
    if {[regexp {timing_type\s*:\s*minimum_period} $line]} { set wanted 1 }
    if {$wanted && [regexp {values\("([-0-9.]+)"\)} $line -> period]} {
        dict set model_period $pin $period
        set wanted 0
    }
}
close $in
set in [open $dir/flat_${corner}_period.txt]
set flat_period [split [string trim [read $in]] \n]
close $in
if {![dict exists $model_period core_clk]} {
    incr faults
    puts "check_liberty: $corner the model has no minimum_period on core_clk"
}
dict for {clock period} $model_period {
    set flat [lindex [lsearch -inline -index 0 $flat_period $clock] 1]
    if {$flat eq ""} { stop "the netlist gives no least period of $clock" }
    compare "$clock least period as slack" [expr {-$flat}] [expr {-$period}]
}

if {$compared == 0} { stop "no figures compared" }
set summary [format "%d figures: setup and hold, rise and fall, at %d ports and the least period of %s; model at most %.1f ps better (limit %.1f) and %.1f ps worse (limit %.1f) than the netlist" \
    $compared $ports [join [dict keys $model_period] {, }] $worst_better $optimism $worst_worse $pessimism]
if {$faults} {
    puts "check_liberty: FAIL $corner: $faults figures off; $summary; $::env(CHECK_LIB)"
    exit 1
}
puts "check_liberty: PASS $corner: $summary; $::env(CHECK_LIB)"
