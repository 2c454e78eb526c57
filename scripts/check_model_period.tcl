# LEAST PERIOD OF A MODEL AGAINST THE TIMER'S, WITH THE ARCS BETWEEN OUTPUTS
# In the flow's timer (PNR), one corner a run, on the layout that the model was written from (the hand-off
# variables of flow/handoff.tcl: KIT, TOP, FLOW_DIR, VIEWS_DIR, THREADS, VIEW_CORNER) under the constraints
# CHECK_SDC. For each clock pin that has a minimum_period in the model CHECK_LIB, the clock's least period
# between registers (report_clock_min_period) is measured with the arcs between two outputs of a cell (such
# as a full adder's carry-to-sum arcs) at each clock slew of the index of the pin's min_pulse_width table,
# and once more with those arcs disabled. The model's minimum_period must be the worst of the first within
# 0.02 ps: not shorter, which would promise a period that the layout does not meet, and not longer. The
# arcs must move the least period by at least CHECK_MOVED_PS (default 1), or the case tests nothing. Every
# line of the model but its first and its minimum_period values must equal the tool's own model
# CHECK_WRITTEN, since the case's inputs do not run through the arcs.
# Prints 'check_model_period: PASS ...' or each fault and 'check_model_period: FAIL ...', and exits 1 on a
# fault or on anything that keeps it from comparing.
source flow/handoff.tcl
set corner [handoff_corner]
set moved_limit [expr {[info exists ::env(CHECK_MOVED_PS)] ? $::env(CHECK_MOVED_PS) : 1.0}]
set tolerance 0.02

proc stop {text} {
    puts "check_model_period: FAIL $::corner: $text"
    exit 1
}

proc read_lines {path} {
    if {![file exists $path]} { stop "no file $path" }
    set in [open $path]
    set lines [split [read $in] \n]
    close $in
    return $lines
}

# Each clock pin's minimum_period {value lines} and the slews of its min_pulse_width table
proc model_periods {lines} {
    set templates {}
    set template ""
    set pin ""
    set type ""
    set periods {}
    set slews {}
    for {set n 0} {$n < [llength $lines]} {incr n} {
        set line [lindex $lines $n]
        if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} continue
        if {$template ne "" && [regexp {^\s*index_1\s*\("([^"]*)"\)} $line -> numbers]} {
            dict set templates $template [split $numbers ,]
        }
        if {[regexp {^\s*\}} $line]} { set template "" }
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
        if {[regexp {^\s*timing\(\)} $line]} { set type ""; continue }
        regexp {^\s*timing_type : (\w+);} $line -> type
        if {![regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> edge name]} continue
        if {$type eq "minimum_period"} {
            if {![regexp {^\s*values\("([0-9.]+)"\);$} [lindex $lines $n+1] -> value]} {
                stop "minimum_period of $pin: [lindex $lines $n+1]"
            }
            dict lappend periods $pin [list $value [expr {$n + 1}]]
        }
        if {$type eq "min_pulse_width"} {
            if {![dict exists $templates $name]} { stop "the min_pulse_width table of $pin has no template $name" }
            dict set slews $pin [dict get $templates $name]
        }
    }
    return [list $periods $slews]
}

set model [read_lines $::env(CHECK_LIB)]
set written [read_lines $::env(CHECK_WRITTEN)]
lassign [model_periods $model] periods slews
if {![dict size $periods]} { stop "the model $::env(CHECK_LIB) has no minimum_period" }

# The model against the tool's own, line by line
set period_lines [concat {*}[lmap entries [dict values $periods] {lmap entry $entries {lindex $entry 1}}]]
if {[llength $model] != [llength $written]} {
    stop "the model has [llength $model] lines, the tool's [llength $written]"
}
for {set n 1} {$n < [llength $model]} {incr n} {
    if {$n in $period_lines} continue
    if {[lindex $model $n] ne [lindex $written $n]} {
        stop "line [expr {$n + 1}] of the model differs from the tool's: '[string trim [lindex $model $n]]'"
    }
}

# TIMING
load_final_layout $corner
set view_corner $corner
read_sdc $::env(CHECK_SDC)

proc least_period {clock} {
    sta::with_output_to_variable text { report_clock_min_period -clocks [get_clocks $clock] }
    foreach {all name period} [regexp -all -inline {(\S+) period_min = ([-0-9.]+)} $text] {
        if {$name eq $clock} {
            if {$period eq "INF"} { stop "$clock has no least period" }
            return $period
        }
    }
    stop "report_clock_min_period gives no least period of $clock: $text"
}

# Arcs of the design's library cells that start at an output
set arcs {}
foreach name [lsort -unique [lmap inst [get_cells *] {get_property $inst ref_name}]] {
    foreach cell [get_lib_cells -quiet */$name] {
        foreach arc [get_timing_edges -of_objects $cell] {
            if {![regexp {^\S+ (\S+) -> (\S+)$} [get_property $arc name] -> from to]} {
                stop "arc name '[get_property $arc name]' of [get_full_name $cell]"
            }
            if {[get_property [get_lib_pins [get_full_name $cell]/$from] direction] eq "output"} {
                lappend arcs [list [get_full_name $cell] $from $to]
            }
        }
    }
}
set arcs [lsort -unique $arcs]
if {![llength $arcs]} { stop "the design has no arcs between outputs" }

# Worst least period over the slews of the clock's port: {period slew}
proc worst_period {clock port slews} {
    set worst ""
    foreach slew $slews {
        set_input_transition $slew [get_ports $port]
        set period [least_period $clock]
        if {$worst eq "" || $period > [lindex $worst 0]} { set worst [list $period $slew] }
    }
    set_input_transition 0 [get_ports $port]
    return $worst
}

set faults 0
set summary {}
dict for {pin entries} $periods {
    set clocks {}
    foreach clock [all_clocks] {
        if {$pin in [lmap source [get_property $clock sources] {get_full_name $source}]} {
            lappend clocks [get_full_name $clock]
        }
    }
    if {[llength $clocks] != 1} { stop "pin $pin is the source of [llength $clocks] clocks" }
    set clock [lindex $clocks 0]
    if {![dict exists $slews $pin]} { stop "the model has no min_pulse_width table on $pin" }
    set values [lsort -unique [lmap entry $entries {lindex $entry 0}]]
    if {[llength $values] != 1 || [llength $entries] != 2} { stop "the minimum_period of $pin is not one value for rise and fall" }
    set value [lindex $values 0]
    lassign [worst_period $clock $pin [dict get $slews $pin]] with with_slew
    foreach arc $arcs {
        lassign $arc cell from to
        set_disable_timing -from $from -to $to [get_lib_cells $cell]
    }
    lassign [worst_period $clock $pin [dict get $slews $pin]] without without_slew
    foreach arc $arcs {
        lassign $arc cell from to
        unset_disable_timing -from $from -to $to [get_lib_cells $cell]
    }
    set line [format "%s: minimum_period %s ps; least period with the arcs between outputs at most %.2f ps (clock slew %s ps), without them %.2f ps (%s ps)" \
        $clock $value $with $with_slew $without $without_slew]
    lappend summary $line
    if {$with - $without < $moved_limit} {
        incr faults
        puts [format "check_model_period: %s %s; the arcs move it by %.2f ps, less than %.2f: the case tests nothing" \
            $corner $line [expr {$with - $without}] $moved_limit]
    } elseif {$value < $with - $tolerance} {
        incr faults
        puts [format "check_model_period: %s %s; the model is %.2f ps short" $corner $line [expr {$with - $value}]]
    } elseif {$value > $with + $tolerance} {
        incr faults
        puts [format "check_model_period: %s %s; the model is %.2f ps long" $corner $line [expr {$value - $with}]]
    }
}
if {$faults} {
    puts "check_model_period: FAIL $corner: $faults least periods off; $::env(CHECK_LIB)"
    exit 1
}
puts "check_model_period: PASS $corner: [join $summary {; }]; $::env(CHECK_LIB)"
