source flow/handoff.tcl

# TIMING MODEL OF ONE CORNER
# The final layout with its extraction and the func view constraints of this corner: the hand-off SDC
# without set_driving_cell, since the model would count the driver into every arc from an input.
set corner [handoff_corner]
load_final_layout $corner
set view_corner $corner
read_sdc $work/view_func.sdc
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set written $work/${top}_$corner.written.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $written

# ARCS FROM ONE OUTPUT OF A CELL TO ANOTHER
# The kit's full adder FAx1 has arcs from its carry output CON to its sum output SN besides those from its
# inputs, and the timer takes the later of the two ways to SN. write_timing_model leaves the CON to SN arcs
# out. On the release layout (the flow of commit 34161d3) the model gave the setup checks of the 25 inputs
# remap_ack_map and remap_ack_valid, whose worst paths run through the remap table's adders, 6.9 to 10.6 ps
# (SS), 7.1 to 7.3 ps (TT) and 3.5 to 5.9 ps (FF) more slack than the timer itself, and the timer gave the
# model's figures, to 0.1 ps, with those arcs disabled, which changed no other port's slack and no least
# period. What such arcs cost each input's checks is therefore measured here, at every point of each check
# table, as the input's slack without them less its slack with them, and added to the table.
#
# The least period is another matter. The model gives it as the minimum_period of the clock's pin, one
# scalar for rise and fall, and the tool counts the arcs in it: it is the clock's least period between
# registers (report_clock_min_period, ports left out) at the worst of the clock slews that the model's
# tables are indexed by, 0 to 320 ps. On the case of make check-model-period (tests/cases/model_period),
# whose adder's carry-to-sum arc sets the least period, the SS model gave 501.509 ps, and 486.769 ps with
# the arcs disabled before write_timing_model; report_clock_min_period gave 500.74 ps with them at 0 ps of
# clock slew, 501.51 ps at 20 and 40 ps, and 486.00 ps without them at 0 ps (the FF model's 258.205 ps is the
# figure at 320 ps). On the release layout the SS model's 1147.453 ps is report_clock_min_period's
# 1147.45 ps at 80 to 320 ps of clock slew (1147.44 ps at 0 to 40), the FF model's 777.089 ps its 777.09 ps
# at every slew. Where the arcs move a clock's least period (by more than 0.01 ps at the clock slew of
# the constraints), the step measures that period with the arcs at each slew of the clock's check tables and
# holds the minimum_period at least at the worst of them: a model figure below it is raised to it, one at
# or above it is kept as written. Where the arcs move no least period, the minimum_period is the tool's.
#
# The step still stops, writing no model, where the arcs move what the model cannot carry:
# - the setup or hold slack of an output (the model's clock-to-output and input-to-output arcs are the
#   tool's and are not corrected);
# - the least period of a clock whose pin has no minimum_period in the written model (the tool writes
#   none for the generated clock cfg_clk), or that no check table gives clock slews for;
# - an input check that is timed only with the arcs or only without them.

# Library cells of the design, each arc that starts at an output: {cell from to}
proc arcs_between_outputs {} {
    set arcs {}
    foreach name [lsort -unique [lmap inst [get_cells *] {get_property $inst ref_name}]] {
        foreach cell [get_lib_cells -quiet */$name] {
            foreach arc [get_timing_edges -of_objects $cell] {
                if {![regexp {^\S+ (\S+) -> (\S+)$} [get_property $arc name] -> from to]} {
                    error "handoff_model: arc name '[get_property $arc name]' of [get_full_name $cell]"
                }
                if {[get_property [get_lib_pins [get_full_name $cell]/$from] direction] eq "output"} {
                    lappend arcs [list [get_full_name $cell] $from $to]
                }
            }
        }
    }
    return [lsort -unique $arcs]
}

# Each port's four slacks: {max_rise max_fall min_rise min_fall}
set slack_figures {slack_max_rise slack_max_fall slack_min_rise slack_min_fall}
proc port_slacks {ports} {
    global slack_figures
    set slacks {}
    foreach port $ports {
        dict set slacks $port [lmap figure $slack_figures {get_property [get_ports $port] $figure}]
    }
    return $slacks
}

# THE WRITTEN MODEL
# Templates: name -> {variable_1 index_1 variable_2 index_2}. Check tables of the inputs, one a rise or fall
# constraint of a setup or hold group: {pin related type edge template first_row_line last_row_line}.
# Least periods: clock pin -> {value values_line values_line}, the lines of its rise and fall values.
set in [open $written]
set lines [split [read $in] \n]
close $in
set templates {}
set tables {}
set min_periods {}
set template ""
set pin ""
set related ""
set type ""
for {set n 0} {$n < [llength $lines]} {incr n} {
    set line [lindex $lines $n]
    if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} continue
    if {$template ne "" && [regexp {^\s*(variable_[12]|index_[12])\s*(?::\s*(\w+)|\("([^"]*)"\))} $line -> key word numbers]} {
        dict set templates $template $key [expr {$word ne "" ? $word : [split $numbers ,]}]
        continue
    }
    if {[regexp {^\s*\}} $line]} { set template "" }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
    if {[regexp {^\s*timing\(\)} $line]} { set related ""; set type ""; continue }
    regexp {^\s*related_pin : "([^"]+)";} $line -> related
    regexp {^\s*timing_type : (\w+);} $line -> type
    if {[regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> edge name] && $type eq "minimum_period"} {
        set values_line [expr {$n + 1}]
        if {$related ne $pin || ![regexp {^\s*values\("([0-9.]+)"\);$} [lindex $lines $values_line] -> value]} {
            error "handoff_model: minimum_period of $pin: [lindex $lines $values_line]"
        }
        if {![dict exists $min_periods $pin]} {
            dict set min_periods $pin [list $value]
        } elseif {[lindex [dict get $min_periods $pin] 0] != $value} {
            error "handoff_model: the rise and fall minimum_period of $pin differ"
        }
        dict lappend min_periods $pin $values_line
        continue
    }
    if {[regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> edge name]
            && [regexp {^(setup|hold)_(rising|falling)$} $type]} {
        set first [expr {$n + 1}]
        set last $first
        while {![string match {*");*} [lindex $lines $last]]} { incr last }
        lappend tables [list $pin $related $type $edge $name $first $last]
    }
}
if {![llength $tables]} { error "handoff_model: no setup or hold tables in $written" }

# Each table's slews: the related clock's by row, the input's by column; one set per clock and per input
set clock_slews {}
set input_slews {}
foreach table $tables {
    lassign $table pin related type edge name
    if {![dict exists $templates $name variable_2]} { error "handoff_model: table $name of $pin is not two-dimensional" }
    set variables [list [dict get $templates $name variable_1] [dict get $templates $name variable_2]]
    if {$variables ne {related_pin_transition constrained_pin_transition}} {
        error "handoff_model: table $name of $pin has the variables $variables"
    }
    foreach {slews key index} [list clock_slews $related index_1 input_slews $pin index_2] {
        set values [dict get $templates $name $index]
        if {[dict exists [set $slews] $key] && [dict get [set $slews] $key] ne $values} {
            error "handoff_model: the $index slews of $key differ between tables"
        }
        dict set $slews $key $values
    }
}
set rows [lsort -unique [lmap values [dict values $clock_slews] {llength $values}]]
set columns [lsort -unique [lmap values [dict values $input_slews] {llength $values}]]
if {[llength $rows] != 1 || [llength $columns] != 1} { error "handoff_model: the check tables differ in size" }
set inputs [dict keys $input_slews]

# MEASUREMENT
set arcs [arcs_between_outputs]
puts "handoff_model: arcs between outputs: [join [lmap arc $arcs {format {%s %s->%s} {*}$arc}] {, }]"
# The outputs' slack and the least period of each clock, as numbers to compare
proc output_figures {} {
    global outputs
    set figures {}
    dict for {port slacks} [port_slacks $outputs] {
        foreach figure $::slack_figures slack $slacks { dict set figures "$port $figure" $slack }
    }
    sta::with_output_to_variable text { report_clock_min_period }
    foreach {all clock period} [regexp -all -inline {(\S+) period_min = ([-0-9.]+)} $text] {
        dict set figures "$clock least period" $period
    }
    return $figures
}
set outputs [lmap port [all_outputs] {get_full_name $port}]
set with_arcs [output_figures]
proc set_arcs {command} {
    foreach arc $::arcs {
        lassign $arc cell from to
        $command -from $from -to $to [get_lib_cells $cell]
    }
}
set_arcs set_disable_timing
set without_arcs [output_figures]
if {[lsort [dict keys $with_arcs]] ne [lsort [dict keys $without_arcs]]} {
    error "handoff_model: the outputs and clocks timed differ with and without the arcs between outputs"
}
# Clocks whose least period the arcs move: clock -> {with without}
set moved_periods {}
dict for {what figure} $without_arcs {
    set before [dict get $with_arcs $what]
    if {($figure eq "INF") != ($before eq "INF") || ($figure ne "INF" && abs($figure - $before) > 0.01)} {
        if {[regexp {^(\S+) least period$} $what -> clock]} {
            dict set moved_periods $clock [list $before $figure]
            continue
        }
        error "handoff_model: the arcs between outputs change $what ($before with them, $figure without),\
            which the model's output arcs would leave out"
    }
}

# LEAST PERIOD
# A clock whose least period the arcs move: that period with the arcs at each slew of the clock's check
# tables, set at the clock's port, and the model's minimum_period held at least at the worst of them.
proc least_period {clock} {
    sta::with_output_to_variable text { report_clock_min_period -clocks [get_clocks $clock] }
    foreach {all name period} [regexp -all -inline {(\S+) period_min = ([-0-9.]+)} $text] {
        if {$name eq $clock} { return $period }
    }
    error "handoff_model: report_clock_min_period gives no least period of $clock: $text"
}
if {[dict size $moved_periods]} {
    set_arcs unset_disable_timing
    dict for {clock figures} $moved_periods {
        lassign $figures period_with period_without
        set ports [lmap source [get_property [get_clocks $clock] sources] {get_full_name $source}]
        if {[llength $ports] != 1 || ![dict exists $min_periods [lindex $ports 0]]} {
            error "handoff_model: the arcs between outputs change the least period of $clock ($period_with with\
                them, $period_without without), and the model has no minimum_period of $clock to carry it"
        }
        set port [lindex $ports 0]
        if {![dict exists $clock_slews $port]} {
            error "handoff_model: the arcs between outputs change the least period of $clock, and no check table\
                gives the slews of $port"
        }
        set worst 0.0
        set worst_slew ""
        foreach slew [dict get $clock_slews $port] {
            set_input_transition $slew [get_ports $port]
            set period [least_period $clock]
            if {$period eq "INF"} { error "handoff_model: $clock has no least period at $slew ps of slew" }
            if {$worst_slew eq "" || $period > $worst} {
                set worst $period
                set worst_slew $slew
            }
        }
        set_input_transition 0 [get_ports $port]
        set value [lindex [dict get $min_periods $port] 0]
        if {$worst > $value + 0.01} {
            foreach n [lrange [dict get $min_periods $port] 1 end] {
                lset lines $n [regsub {"[0-9.]+"} [lindex $lines $n] "\"[format %.5f $worst]\""]
            }
            set verdict "raised to [format %.2f $worst] ps"
        } else {
            set verdict "kept, since it is at least that"
        }
        puts [format "handoff_model: the arcs between outputs move the least period of %s: %s ps with them, %s\
            without; with them at most %.2f ps (clock slew %s ps); the model's minimum_period %s ps %s" \
            $clock $period_with $period_without $worst $worst_slew $value $verdict]
    }
    set_arcs set_disable_timing
}

# The inputs' slack at every point of the tables, first without the arcs, then with them: at each point the
# clocks take the row's slew and all inputs the column's. Paths to the outputs are left out, so that each
# figure is the input's checks inside the block alone.
set_false_path -to [all_outputs]
proc sweep {} {
    global rows columns clock_slews input_slews inputs
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        dict for {clock slews} $clock_slews { set_input_transition [lindex $slews $row] [get_ports $clock] }
        for {set column 0} {$column < $columns} {incr column} {
            dict for {input slews} $input_slews { set_input_transition [lindex $slews $column] [get_ports $input] }
            dict set points $row $column [port_slacks $inputs]
        }
    }
    set_input_transition 0 [get_ports [concat [dict keys $clock_slews] $inputs]]
    return $points
}
if {[llength $arcs]} {
    set without [sweep]
    set_arcs unset_disable_timing
    set with [sweep]
} else {
    set without {}
    set with {}
}

# CORRECTION
# A table point takes what the arcs cost there: the slack without them less the slack with them, where that
# is more than the 0.01 ps the model's numbers show. Where they give more slack, the model keeps its own.
proc figure_index {type edge} {
    return [expr {([string match hold_* $type] ? 2 : 0) + ($edge eq "fall" ? 1 : 0)}]
}
proc number {value} {
    set text [format %.2f $value]
    if {[string first . $text] >= 0} { set text [string trimright [string trimright $text 0] .] }
    return $text
}
set corrected 0
set largest 0.0
set largest_at ""
set corrected_inputs {}
foreach table $tables {
    lassign $table pin related type edge name first last
    set figure [figure_index $type $edge]
    set table_rows {}
    for {set n $first} {$n <= $last} {incr n} {
        if {![regexp {"([-0-9.,]+)"} [lindex $lines $n] -> numbers]} { error "handoff_model: table row of $pin: [lindex $lines $n]" }
        lappend table_rows [split $numbers ,]
    }
    if {[llength $table_rows] != $rows || [llength [lindex $table_rows 0]] != $columns} {
        error "handoff_model: the $type $edge table of $pin is not $rows by $columns"
    }
    if {![llength $arcs]} continue
    set changed 0
    set new_rows {}
    for {set row 0} {$row < $rows} {incr row} {
        set new_row {}
        for {set column 0} {$column < $columns} {incr column} {
            set value [lindex $table_rows $row $column]
            set slack_without [lindex [dict get $without $row $column $pin] $figure]
            set slack_with [lindex [dict get $with $row $column $pin] $figure]
            if {($slack_without eq "INF") != ($slack_with eq "INF")} {
                error "handoff_model: $pin $type $edge is timed only with or only without the arcs between outputs"
            }
            if {$slack_with ne "INF" && $slack_without - $slack_with > 0.01} {
                set cost [expr {$slack_without - $slack_with}]
                set value [number [expr {$value + $cost}]]
                set changed 1
                if {$cost > $largest} {
                    set largest $cost
                    set largest_at "$pin $type $edge"
                }
            }
            lappend new_row $value
        }
        lappend new_rows $new_row
    }
    if {!$changed} continue
    incr corrected
    dict set corrected_inputs $pin 1
    for {set row 0} {$row < $rows} {incr row} {
        set n [expr {$first + $row}]
        regexp {^(.*?")[-0-9.,]+(".*)$} [lindex $lines $n] -> head tail
        lset lines $n $head[join [lindex $new_rows $row] ,]$tail
    }
}
puts [format "handoff_model: %d check tables of %d inputs take the arcs between outputs, at most %.2f ps (%s)" \
    $corrected [dict size $corrected_inputs] $largest $largest_at]

# THE VIEW
# The tool's own first line names the tool; the view names the step that makes it.
if {![string match {/\* generated-by:*} [lindex $lines 0]]} {
    error "handoff_model: $written does not begin with the tool's generated-by line"
}
set out [open $views/${top}_$corner.lib w]
puts $out "/* Generated by 'make views' (flow/handoff_model.tcl) from the final layout; do not edit. */"
puts -nonewline $out [join [lrange $lines 1 end] \n]
close $out
puts "handoff_model: wrote $views/${top}_$corner.lib"
