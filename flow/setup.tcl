# SETTINGS
set kit $::env(KIT)
set top $::env(TOP)
set build $::env(FLOW_DIR)
set macros {fakeram_256x64 fakeram7_64x256 fakeram7_256x32}
set_thread_count $::env(THREADS)

# LIBRARIES
# Setup is judged at SS and hold at SS and FF; SLVT is loaded for timing repair only.
set lib_dir $kit/lib/NLDM
set cell_groups {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib}
# A report may load other corners, one session each where latencies must not mix (REPORT_CORNERS).
set corner_process {slow SS typical TT fast FF}
set corners [expr {[info exists ::env(REPORT_CORNERS)] ? $::env(REPORT_CORNERS) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
    set process [dict get $corner_process $corner]
    foreach vt {L SL} {
        foreach group $cell_groups {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group ${vt}VT $process]
        }
    }
    # The memories have one typical view, which serves every corner.
    foreach macro $macros {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}

# LEF
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
    read_lef $kit/lef/$macro.lef
}

# Cells kept out of every step: weak sizes, and flops whose Q has no scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* ICG*}

proc load_design {stage} {
    global build top dont_use_cells
    if {$stage eq "netlist"} {
        read_verilog $::env(NETLIST)
        link_design $top
    } else {
        read_db $build/$stage.odb
    }
    read_sdc $::env(FLOW_SDC)
    set_dont_use $dont_use_cells
    source_parasitics
}

proc source_parasitics {} {
    global kit
    source $kit/setRC.tcl
    # The platform gives M8 and M9 no resistance; these are the extraction rules' values.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    # Clock wires are estimated on M5, where the trunk and branches run, not by the platform's average
    set_wire_rc -clock -layer M5
}

proc save_stage {stage} {
    global build
    write_db $build/$stage.odb
    write_def $build/$stage.def
    write_verilog -remove_cells {TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL} $build/$stage.v
}

# Scan twin of a plain flop of the kit: DFFHQNxN becomes SDFHxN, with the same QN
proc scan_twin {master} {
    if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(L|SL)$} $master -> size vt]} {
        return SDFH${size}_ASAP7_75t_$vt
    }
    return ""
}

# Port that a clock pin comes from, and whether a clock gate lies on the way: {port gated}
proc clock_source {iterm} {
    set gated 0
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return [list "" $gated] }
        foreach bterm [$net getBTerms] { return [list [$bterm getName] $gated] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return [list "" $gated] }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { set gated 1 }
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
        if {$iterm eq "NULL"} { return [list "" $gated] }
    }
}

# Routing layers and the global router's reserve on them. Signals and clocks stay on M2 to M7; M8 and M9
# carry only the power mesh. Pins sit on M1 to M4, so M5 to M7 keep a smaller reserve for pin access. Over
# the memories these are the only layers, and traffic from the west strip to the count banks crosses the
# first column of memories on M6 alone; with the stock reserve on every layer that column overflowed by 2,400
# tracks on M6.
proc global_route_layers {} {
    global signal_layers clock_layers
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers 0.25
    set_global_routing_layer_adjustment M5-M7 0.10
}

# Tracks over the adjusted capacity in a congestion report, summed over the gcell edges, written to a summary
# that detailed routing reads: it starts only from a global route that fits.
proc count_overflow {report_file summary_file} {
    set report [open $report_file]
    set over 0
    foreach line [split [read $report] \n] {
        if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage] && $usage > $capacity} {
            incr over [expr {$usage - $capacity}]
        }
    }
    close $report
    puts "global route: $over tracks over the adjusted capacity"
    set summary [open $summary_file w]
    puts $summary "global route: $over tracks over the adjusted capacity"
    close $summary
    return $over
}

# Worst setup and hold slack and their totals at each corner, one line each, under a label
proc report_corner_slack {label} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "%s: %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" $label $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
}
