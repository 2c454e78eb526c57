# LEAKAGE AND AREA RECOVERY
# Procedures that take back the leakage and area that timing repair spent where a path does not need it: an
# SLVT cell becomes its LVT twin (same footprint and pins, about a ninth of the leakage), and a cell steps
# down one drive size, on every path whose setup slack stays at or above the setup aim. Setup is read at the
# slow corner with the constraints' on-chip variation (the derates and uncertainty of constraints/clocks.sdc),
# hold at every loaded corner. Cells are tried one at a time, the cell with the most slack first, and each
# change is timed at once:
#   - the cell's own worst setup slack (every path through the cell) must stay at or above the aim;
#   - the worst setup slack of the cells that drive its inputs (their load changes) must stay at or above the
#     aim, or where it was already below, must not fall;
#   - hold at the cell and at its drivers must stay at or above the hold floor, or where it was already below,
#     must not fall;
#   - a smaller cell must keep the slew at its output and at every pin it drives within the slew limit that
#     the stage gives (half the kit's 320 ps: a cell downsized to 262 ps on global-route estimates read 344 ps
#     once extracted), and flops keep their size (a smaller clock pin moves the clock of its whole leaf);
#   - the design's worst setup slack must stay at or above the aim, or where it was already below, must not
#     fall, and so must its worst hold slack against the hold floor. The cell's own pins do not see every
#     path that a change moves: smaller cells moved the launch clock of a bank path by their load on its tree.
# A change that breaks one is undone at once and the cell is recorded as refused, with the slack that
# refused it; an SLVT cell whose slack is under the aim before any change is recorded as kept, with its
# slack. Each pass re-reads the slack of every candidate, since earlier changes move it. The aim that the
# stages give here includes a guard for the wires to come (settings.tcl, recovery_guard_*).
#
# The cells taken are found by query: standard cells that drive a signal net, that are not dont_touch (the
# spare gates and their ties are) nor spare flops, and that are not part of a clock network (the tree's buffers, the clock gates
# and the memory clock buffers drive clock nets and keep their Vt and size).

# Output pins of an instance (sta)
proc recovery_outputs {name} {
    return [get_pins -of_objects [get_cells $name] -filter "direction == output"]
}

# Worst setup (max) or hold (min) slack over an instance's pins, in ps; a pin that no path reaches counts as
# unconstrained (1e6)
proc recovery_slack {name check} {
    set worst 1e6
    foreach pin [get_pins -of_objects [get_cells $name]] {
        set slack [get_property $pin slack_$check]
        if {$slack eq "" || $slack eq "INF"} continue
        if {$slack < $worst} { set worst $slack }
    }
    return $worst
}

# The driver pins of an instance's input nets (their load changes with the cell)
proc recovery_drivers {name} {
    set drivers {}
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            lappend drivers $driver
        }
    }
    return $drivers
}

proc recovery_pins_slack {pins check} {
    set worst 1e6
    foreach pin $pins {
        set slack [get_property $pin slack_$check]
        if {$slack eq "" || $slack eq "INF"} continue
        if {$slack < $worst} { set worst $slack }
    }
    return $worst
}

# Worst slew of an instance's outputs and of every pin that they drive, at any corner, in ps
proc recovery_slew {name} {
    set worst 0.0
    foreach pin [recovery_outputs $name] {
        set pins [list $pin]
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            set pins [concat $pins [get_pins -quiet -of_objects $net -filter "direction == input"]]
        }
        foreach load $pins {
            set slew [get_property $load slew_max]
            if {$slew ne "" && $slew > $worst} { set worst $slew }
        }
    }
    return $worst
}

# Standard cells that recovery may change: a signal output, not dont_touch, not on a clock net
proc recovery_candidates {} {
    set block [ord::get_db_block]
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isDoNotTouch]} continue
        set driven 0
        set clock 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            incr driven
            if {[$net getSigType] eq "CLOCK"} { set clock 1 }
        }
        if {!$driven || $clock} continue
        if {[string match ICG* [$master getName]] || [string match TIE* [$master getName]]} continue
        # spare flops are not dont_touch (the tree builder stops on one), but keep their LVT x1 master
        if {[string match spare_* [$inst getName]]} continue
        lappend cells $inst
    }
    return $cells
}

# The LVT twin of an SLVT master, or nothing
proc recovery_lvt_twin {master} {
    if {![string match *_ASAP7_75t_SL $master]} { return "" }
    set twin [regsub {_SL$} $master _L]
    if {[get_lib_cells -quiet */$twin] eq ""} { return "" }
    return $twin
}

# The next smaller master of the same function and Vt that the flow may use, or nothing
proc recovery_smaller {master} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$cell eq ""} { return "" }
    regexp {_ASAP7_75t_[A-Z]+$} $master vt
    set area [get_property $cell area]
    set best ""
    set best_area 0.0
    foreach other [sta::find_equiv_cells $cell] {
        set name [$other name]
        if {![string match *$vt $name] || [get_property $other dont_use]} continue
        set other_area [get_property $other area]
        if {$other_area < $area - 1e-6 && $other_area > $best_area} {
            set best $name
            set best_area $other_area
        }
    }
    return $best
}

# One pass of one kind of change (vt or size) over the candidates, most slack first. Writes a line for each
# cell tried to the open channel $log (stage, pass, kind, instance, from, to, verdict, slack in ps, reason)
# and returns the number of cells changed.
# The design's worst setup and hold slack, in ps
proc recovery_worst {check} {
    return [sta::time_sta_ui [sta::worst_slack_cmd $check]]
}

proc recovery_pass {kind aim hold_floor slew_limit log stage pass} {
    set block [ord::get_db_block]
    set worst_setup [recovery_worst max]
    set setup_floor [expr {min($aim, $worst_setup)}]
    set worst_hold [recovery_worst min]
    set design_hold_floor [expr {min($hold_floor, $worst_hold)}]
    set tried {}
    foreach inst [recovery_candidates] {
        set master [[$inst getMaster] getName]
        # a smaller flop moves the clock of its whole leaf by its clock pin's load: flops keep their size
        if {$kind eq "size" && [[$inst getMaster] isSequential]} continue
        set target [expr {$kind eq "vt" ? [recovery_lvt_twin $master] : [recovery_smaller $master]}]
        if {$target eq ""} continue
        set name [$inst getName]
        set slack [recovery_slack $name max]
        # a cell that no timed path crosses (a reset or scan-enable tree) keeps its size: nothing here would
        # see its slew grow (a downsized inverter of such a tree read 325 ps at sign-off, over 320)
        if {$kind eq "size" && $slack >= 1e6} continue
        if {$slack < $aim} {
            if {$kind eq "vt" && $pass == 1} {
                puts $log [format "%s,%d,%s,%s,%s,%s,kept,%.1f,setup below the aim" \
                    $stage $pass $kind $name $master $target $slack]
            }
            continue
        }
        lappend tried [list $name $master $target $slack]
    }
    set tried [lsort -real -decreasing -index 3 $tried]
    set changed 0
    set refused 0
    foreach entry $tried {
        lassign $entry name master target
        # the slack may have moved with earlier changes
        set slack [recovery_slack $name max]
        if {$slack < $aim} {
            puts $log [format "%s,%d,%s,%s,%s,%s,refused,%.1f,setup below the aim before the change" \
                $stage $pass $kind $name $master $target $slack]
            incr refused
            continue
        }
        set drivers [recovery_drivers $name]
        set driver_setup [recovery_pins_slack $drivers max]
        set driver_hold [recovery_pins_slack $drivers min]
        set own_hold [recovery_slack $name min]
        replace_cell $name $target
        set reason ""
        set after [recovery_slack $name max]
        if {$after < $aim} {
            set reason "setup below the aim"
            set shown $after
        } else {
            set after_driver [recovery_pins_slack $drivers max]
            if {$after_driver < $aim && $after_driver < $driver_setup} {
                set reason "setup of a driver below the aim"
                set shown $after_driver
            }
        }
        if {$reason eq ""} {
            set hold [recovery_slack $name min]
            set hold_driver [recovery_pins_slack $drivers min]
            if {$hold < $hold_floor && $hold < $own_hold} {
                set reason "hold below the floor"
                set shown $hold
            } elseif {$hold_driver < $hold_floor && $hold_driver < $driver_hold} {
                set reason "hold of a driver below the floor"
                set shown $hold_driver
            }
        }
        if {$reason eq ""} {
            set design_setup [recovery_worst max]
            set design_hold [recovery_worst min]
            if {$design_setup < $setup_floor - 0.01} {
                set reason "worst setup of the design below its floor"
                set shown $design_setup
            } elseif {$design_hold < $design_hold_floor - 0.01} {
                set reason "worst hold of the design below its floor"
                set shown $design_hold
            }
        }
        if {$reason eq "" && $kind eq "size"} {
            set slew [recovery_slew $name]
            if {$slew > $slew_limit} {
                set reason "slew of the output or its loads over the limit"
                set shown $slew
            }
        }
        if {$reason ne ""} {
            replace_cell $name $master
            puts $log [format "%s,%d,%s,%s,%s,%s,refused,%.1f,%s" $stage $pass $kind $name $master $target $shown $reason]
            incr refused
        } else {
            puts $log [format "%s,%d,%s,%s,%s,%s,changed,%.1f," $stage $pass $kind $name $master $target $after]
            incr changed
        }
    }
    puts [format "recovery %s pass %d (%s): %d changed, %d refused of %d tried" $stage $pass $kind $changed $refused \
        [llength $tried]]
    return $changed
}

# Passes of one kind until a pass changes nothing or max_passes are done
proc recovery_run {kind aim hold_floor slew_limit log stage max_passes} {
    set total 0
    for {set pass 1} {$pass <= $max_passes} {incr pass} {
        set changed [recovery_pass $kind $aim $hold_floor $slew_limit $log $stage $pass]
        incr total $changed
        if {$changed == 0} break
    }
    return $total
}

# Share of SLVT among the standard cells (taps and fillers aside), in percent
proc recovery_slvt_pct {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master] || [string match FILLER* $master]} continue
        incr cells
        if {[string match *_SL $master]} { incr slvt }
    }
    return [expr {100.0 * $slvt / $cells}]
}
