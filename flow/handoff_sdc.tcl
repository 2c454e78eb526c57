# HAND-OFF CONSTRAINTS
# tclsh flow/handoff_sdc.tcl VIEWS_DIR MODE
#
# Composes the mode's stand-alone SDC from the constraints as read on the final layout at each corner
# (flow/handoff_latency.tcl wrote them with write_sdc, and the mean clock arrival beside them). Every port
# budget there counts from a register of the tree (-reference_pin); here it becomes a number counted from the
# clock's edge at its port: the budget plus the mean arrival at the registers for an input, the budget less
# that arrival for an output. The arrival differs by corner, so the port delays stand in one block per corner.
# The file sources nothing.
#
# It also writes the view constraints of the mode (work/view_MODE.sdc): the same without set_driving_cell,
# from which the timing models are written.
lassign $argv views mode
set work $views/work
set corners {ss tt ff}
set top $::env(TOP)

# READING
# Each logical command of a write_sdc file, its lines joined
proc sdc_commands {path} {
    set in [open $path]
    set commands {}
    set pending ""
    foreach line [split [read $in] \n] {
        if {$pending eq "" && ([string trim $line] eq "" || [string index [string trim $line] 0] eq "#")} continue
        append pending $line \n
        if {[info complete $pending] && ![string match {*\\} [string trimright $line]]} {
            lappend commands [string trimright $pending]
            set pending ""
        }
    }
    close $in
    if {$pending ne ""} { error "handoff_sdc: $path ends inside a command" }
    return $commands
}

# A command taken apart in a safe interpreter, where object queries return names: {command arguments}
set parser [interp create -safe]
foreach query {get_ports get_clocks get_pins get_lib_cells} {
    $parser eval [list proc $query {args} {lindex $args end}]
}
$parser eval {proc unknown {args} { return $args }}
proc parse_command {text} {
    global parser
    return [$parser eval $text]
}

# Ports and their directions, as the layout has them
source $work/ports.tcl

# Every bit of a bus given stands for the bus; a set equal to all inputs or all outputs is named so.
proc port_query {names} {
    global port_direction
    set names [lsort -dictionary -unique $names]
    foreach kind {input output} {
        set all [lsort -dictionary [dict keys [dict filter $port_direction value $kind]]]
        if {$names eq $all} { return "\[all_${kind}s\]" }
    }
    set bits {}
    foreach name [dict keys $port_direction] {
        if {[regexp {^(.*)\[[0-9]+\]$} $name -> base]} { dict lappend bits $base $name }
    }
    set written {}
    set done {}
    foreach name $names {
        if {[dict exists $done $name]} continue
        if {[regexp {^(.*)\[[0-9]+\]$} $name -> base] && [dict exists $bits $base]} {
            set members [dict get $bits $base]
            set have 1
            foreach member $members { if {$member ni $names} { set have 0; break } }
            if {$have} {
                lappend written "$base\[*\]"
                foreach member $members { dict set done $member 1 }
                continue
            }
        }
        lappend written $name
        dict set done $name 1
    }
    return "\[get_ports {[join $written { }]}\]"
}

# A command folded at 110 columns, its continuation lines indented four more than its first
proc fold {indent text} {
    set lines {}
    set line $indent
    foreach word [split $text " "] {
        if {[string trim $line] ne "" && [string length "$line $word"] > 110} {
            lappend lines "$line \\"
            set line "$indent    $word"
        } elseif {[string trim $line] eq ""} {
            append line $word
        } else {
            append line " $word"
        }
    }
    lappend lines $line
    return [join $lines \n]
}

# THE CORNERS' CONSTRAINTS
# Port delays by {command clock bound budget referenced}, each with its ports; loads and drivers by their
# arguments; everything else as written, which must be the same at every corner.
foreach corner $corners {
    set latency {}
    source $work/${mode}_${corner}_latency.tcl
    set reach {}
    source $work/${mode}_${corner}_reach.tcl
    dict set reach_of $corner $reach
    dict set latency_of $corner $latency
    set other {}
    set latency_bounds {}
    set delays {}
    set environment {}
    foreach text [sdc_commands $work/${mode}_$corner.sdc] {
        set words [parse_command $text]
        set command [lindex $words 0]
        switch -- $command {
            set_input_delay - set_output_delay {
                set value [lindex $words 1]
                set clock ""
                set bound both
                set referenced 0
                for {set i 2} {$i < [llength $words] - 1} {incr i} {
                    switch -- [lindex $words $i] {
                        -clock { set clock [lindex $words [incr i]] }
                        -min { set bound min }
                        -max { set bound max }
                        -reference_pin { set referenced 1; incr i }
                        -add_delay {}
                        default { error "handoff_sdc: $corner: option [lindex $words $i] in: $text" }
                    }
                }
                if {$clock eq ""} { error "handoff_sdc: $corner: no clock in: $text" }
                set key [list $command $clock $bound [format %.3f $value] $referenced]
                foreach port [lindex $words end] { dict lappend delays $key $port }
            }
            set_load - set_driving_cell {
                dict lappend environment [lrange $words 0 end-1] {*}[lindex $words end]
            }
            current_design {}
            set_max_delay {
                # A bound from ports alone, with clock latency ignored, such as the resets' assertion. To an
                # output it ends at the output's budget, which the number below counts from the mean
                # arrival: the same path then gets that arrival on top of the bound (see PORT DELAYS).
                if {"-ignore_clock_latency" in $words && [lsearch -regexp $words {^-(to|through|rise_to|fall_to)$}] < 0} {
                    set from [lindex $words [expr {[lsearch -exact $words -from] + 1}]]
                    lappend latency_bounds [list $from [lindex $words end]]
                }
                lappend other $text
            }
            default { lappend other $text }
        }
    }
    dict set other_of $corner $other
    dict set bounds_of $corner $latency_bounds
    dict set delays_of $corner $delays
    dict set environment_of $corner $environment
}
foreach corner [lrange $corners 1 end] {
    if {[dict get $other_of $corner] ne [dict get $other_of ss]} {
        error "handoff_sdc: the $mode constraints at $corner differ from those at ss beyond port delays"
    }
    if {[dict get $environment_of $corner] ne [dict get $environment_of ss]} {
        error "handoff_sdc: the $mode loads or drivers at $corner differ from those at ss"
    }
    if {[lsort [dict keys [dict get $delays_of $corner]]] ne [lsort [dict keys [dict get $delays_of ss]]]} {
        error "handoff_sdc: the $mode port budgets at $corner differ from those at ss"
    }
}

# WRITING
proc write_sdc_file {path drivers} {
    global mode corners top latency_of delays_of environment_of other_of bounds_of reach_of
    set out [open $path w]
    puts $out "# Generated by 'make views' (flow/handoff_sdc.tcl) from the final layout; do not edit."
    puts $out "# Revelry-SCE stand-alone constraints, $mode mode: constraints/$mode.sdc as read on the final layout at"
    puts $out "# each corner. It sources no other file. Times in ps, capacitances in fF."
    puts $out "#"
    puts $out "# Set the corner of the session before reading it: set view_corner ss (or tt, ff)."
    puts $out "if {!\[info exists view_corner\] || \$view_corner ni {$corners}} {"
    puts $out "    error \"revelry_sce $mode constraints: set view_corner to one of $corners before reading them\""
    puts $out "}"
    puts $out "set_units -time ps -capacitance fF"
    puts $out "current_design $top"
    puts $out ""
    puts $out "# CLOCKS, EXCEPTIONS, CASE ANALYSIS AND DERATES"
    puts $out "# As write_sdc gave them from the constraints; clocks are propagated through the built tree."
    foreach text [dict get $other_of ss] { puts $out $text }
    puts $out ""
    if {$drivers} {
        puts $out "# DRIVERS AND LOADS"
    } else {
        puts $out "# LOADS"
        puts $out "# Inputs have no driving cell here: a model's arcs start at its pins, and the top's own drivers come on top."
    }
    dict for {arguments ports} [dict get $environment_of ss] {
        if {!$drivers && [lindex $arguments 0] eq "set_driving_cell"} continue
        puts $out [fold "" "[join $arguments { }] [port_query $ports]"]
    }
    puts $out ""
    puts $out "# PORT DELAYS"
    puts $out "# Each budget counts from the mean clock arrival at the block's registers. An input's delay is the budget"
    puts $out "# plus that arrival; an output's is the budget less it. Mean arrivals on the final layout (ps):"
    foreach corner $corners {
        set line "#   $corner:"
        dict for {clock mean} [dict get $latency_of $corner] { append line " $clock $mean" }
        puts $out $line
    }
    puts $out "switch -- \$view_corner {"
    foreach corner $corners {
        puts $out "    $corner {"
        set latency [dict get $latency_of $corner]
        set output_clock {}
        foreach key [lsort [dict keys [dict get $delays_of $corner]]] {
            lassign $key command clock bound budget referenced
            set budget_text [expr {$budget == int($budget) ? int($budget) : $budget}]
            set value $budget
            set derivation "as the constraints give it"
            if {$referenced} {
                if {![dict exists $latency $clock]} { error "handoff_sdc: no mean arrival of $clock at $corner" }
                set mean [dict get $latency $clock]
                if {$command eq "set_input_delay"} {
                    set value [expr {$budget + $mean}]
                    set derivation "$budget_text + $mean"
                } else {
                    set value [expr {$budget - $mean}]
                    set derivation "$budget_text - $mean"
                }
            }
            set ports [dict get $delays_of $corner $key]
            puts $out "        # $derivation"
            set bound_option [expr {$bound eq "both" ? "" : " -$bound"}]
            puts $out [fold "        " [format "%s -clock %s%s %.1f %s" $command $clock $bound_option $value [port_query $ports]]]
            if {$command eq "set_output_delay" && $referenced && $bound in {max both}} {
                foreach port $ports { dict set output_clock $port $clock }
            }
        }
        # Bounds from ports with clock latency ignored, to the outputs: the bound less the mean arrival, so
        # that with the output delays above they end where the constraints end them. Each is written only to
        # the outputs of a clock that the port reaches (flow/handoff_latency.tcl, the reach files).
        foreach bound_pair [dict get $bounds_of ss] {
            lassign $bound_pair from limit
            set reached {}
            foreach port $from {
                if {![dict exists $reach_of $corner $port]} { error "handoff_sdc: no reach of $port at $corner" }
                lappend reached {*}[dict get $reach_of $corner $port]
            }
            foreach clock [lsort -unique [dict values $output_clock]] {
                set mean [dict get $latency $clock]
                set to {}
                foreach output [dict keys [dict filter $output_clock value $clock]] {
                    if {$output in $reached} { lappend to $output }
                }
                if {![llength $to]} continue
                puts $out "        # [expr {$limit == int($limit) ? int($limit) : $limit}] - $mean"
                puts $out [fold "        " [format "set_max_delay -ignore_clock_latency -from %s -to %s %.1f" \
                    [port_query $from] [port_query $to] [expr {$limit - $mean}]]]
            }
        }
        puts $out "    }"
    }
    puts $out "}"
    close $out
}

write_sdc_file $views/${top}_$mode.sdc 1
write_sdc_file $work/view_$mode.sdc 0
puts "handoff_sdc: wrote $views/${top}_$mode.sdc and $work/view_$mode.sdc"
