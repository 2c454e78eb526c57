# Procedures shared by the spare-cell scripts (scripts/spare_table.tcl, scripts/check_spares.tcl,
# scripts/spare_report.tcl): read a layout from its DEF or its database, and follow nets through repeaters.

# The kit's technology, cells and memories, then the layout
proc spare_read_layout {def} {
    set kit $::env(KIT)
    foreach lef [list $kit/lef/asap7_tech_1x_201209.lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                     $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef $kit/lef/fakeram_256x64.lef \
                     $kit/lef/fakeram7_64x256.lef $kit/lef/fakeram7_256x32.lef] {
        if {![file readable $lef]} { error "cannot read $lef" }
        read_lef $lef
    }
    if {![file readable $def]} { error "cannot read $def" }
    read_def $def
    set block [ord::get_db_block]
    if {$block eq "NULL"} { error "no block in $def" }
    return $block
}

# A layout from its database, which holds the technology, the cells and the memories itself
proc spare_read_database {path} {
    if {![file readable $path]} { error "cannot read $path" }
    read_db $path
    set block [ord::get_db_block]
    if {$block eq "NULL"} { error "no block in $path" }
    return $block
}

# Spare instances: spare_<group>_<cell>
proc spare_group_of {name} {
    if {[regexp {^spare_([0-9]+)_([a-z0-9]+(_[0-9]+)?)$} $name -> group cell]} { return $group }
    return ""
}

proc spare_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Buffers and inverters, the cells that repair and the tree builder put on a net
proc spare_is_repeater {inst} {
    regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}
proc spare_is_inverter {inst} {
    regexp {^(INV|CKINV)} [[$inst getMaster] getName]
}
proc spare_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    return ""
}
proc spare_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Where an input pin's value comes from, back through repeaters:
# {port NAME inversions} or {pin INST/PIN inversions} or {none "" 0}
proc spare_source {iterm} {
    set inversions 0
    for {set depth 0} {$depth < 200} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return [list none "" $inversions] }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] $inversions] }
        }
        set driver [spare_driver $net]
        if {$driver eq ""} { return [list none "" $inversions] }
        set inst [$driver getInst]
        if {![spare_is_repeater $inst]} {
            return [list pin "[$inst getName]/[[$driver getMTerm] getName]" $inversions]
        }
        if {[spare_is_inverter $inst]} { incr inversions }
        set iterm [spare_input $inst]
        if {$iterm eq ""} { return [list none "" $inversions] }
    }
    return [list none "" $inversions]
}

# What an output pin drives, forward through buffers and inverters: a list of {port NAME} and {pin INST/PIN}; a repeater
# that drives more than its one way forward shows up as several entries
proc spare_loads {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return {} }
    set found {}
    foreach bterm [$net getBTerms] { lappend found [list port [$bterm getName]] }
    foreach load [$net getITerms] {
        if {$load eq $iterm || ![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[spare_is_repeater $inst]} {
            set output [spare_output $inst]
            if {$output ne ""} { lappend found {*}[spare_loads $output]; continue }
        }
        lappend found [list pin "[$inst getName]/[[$load getMTerm] getName]"]
    }
    return $found
}

# Port that a clock pin comes from, and whether a clock gate lies on the way: {port gated} (as flow/setup.tcl)
proc spare_clock_source {iterm} {
    set gated 0
    for {set depth 0} {$depth < 200} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return [list "" $gated] }
        foreach bterm [$net getBTerms] { return [list [$bterm getName] $gated] }
        set driver [spare_driver $net]
        if {$driver eq ""} { return [list "" $gated] }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { set gated 1 }
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
        if {$iterm eq "NULL"} { return [list "" $gated] }
    }
    return [list "" $gated]
}

# The scan chains from the scan input ports: a dict chain number -> list of flop names, in shift order. A chain
# follows QN to the next SI through repeaters and ends at a scan output port.
proc spare_chains {block} {
    set chains [dict create]
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> number]} continue
        set flops {}
        set net [$bterm getNet]
        set loads {}
        if {$net ne "NULL"} {
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {[spare_is_repeater $inst]} {
                    lappend loads {*}[spare_loads [spare_output $inst]]
                } else {
                    lappend loads [list pin "[$inst getName]/[[$load getMTerm] getName]"]
                }
            }
        }
        set ends ""
        while 1 {
            set si [lsearch -inline -glob [lmap load $loads { lindex $load 1 }] */SI]
            if {$si eq ""} {
                set ends [lsearch -inline -glob [lmap load $loads { lindex $load 1 }] scan_out*]
                break
            }
            set inst [$block findInst [file dirname $si]]
            lappend flops [$inst getName]
            if {[llength $flops] > 100000} break
            set loads [spare_loads [$inst findITerm QN]]
        }
        dict set chains $number [list $flops $ends]
    }
    return $chains
}
