# RELEASE 1.4: URGENT EXEMPT, A METAL-ONLY ECO ON THE RELEASE 1.3 SPARES
# A scripted stage on release 1.3's final routed database ($ECO_START_DIR/8_eco.odb): the logic that
# eco/urgent_exempt.patch adds, built from spare cells of the base alone, wired to the existing logic that the
# patch names, routed on the signal layers, and written as this directory's 8_eco database with its DEF,
# netlist, SPEF and GDS under final/. No cell is added, removed, moved or resized: a used spare keeps its
# place, size, name, clock and scan link; only its tie is cut and its pins are wired to the change. The
# router builds the nets whose pins changed and repairs what it must around them; the supply nets, the fill
# and every cell stay as the start has them. Sign-off's [frozen] table (signoff/revelry_sce_eco.toml) and the
# project's own checks (mk/eco_checks.mk) judge that.
#
# The change, by register of the patch's RTL:
#   sce_regs        cfg_urgent_exempt, CONTROL[2]: a cfg_clk spare flop beside the register file that takes
#                   en ? rn & write_data[2] : q, with rn the cfg side out of reset and en CONTROL's write
#                   enable or the reset (so that the reset loads 0), the terms that copy pause's flop takes;
#                   read back in s_axi_rdata[2] when the read address is CONTROL's.
#   sce_cfg_bridge  urgent_exempt: a core_clk spare flop beside the bridge's copy pause that takes the
#                   register file's bit every core_clk edge, cleared by the core reset.
#   sce_copy_seq    the exempt window, urgent_exempt & (urgent_held | tries_spent), with tries_spent the free
#                   list's decode of tries == 4 that already exists: while it is high, the four N lines into the
#                   interval compare read 0.
# Cells, by spare kind: 2 scan flops, 1 NAND2, 1 NOR2 and 1 AOI22 for the register and its copy, 1 OAI21 for
# the read-back, 1 INV and 1 AOI21 for the window, and a NOR2 and an INV on each N line (the lines arrive
# inverted, as the bridge flops' QN), and spare buffers in front of the core copy as its hold at FF needs.
# Each spare is the free one of its kind nearest to the cells it joins (the centre of their cells; a line's
# NOR2 from a group with a free inverter too, and that inverter beside it), so that the new wires stay short.
source flow/setup.tcl
source flow/settings.tcl
source flow/views.tcl
set start $::env(ECO_START_DIR)
read_db $start/8_eco.odb
# The database that the ECO starts from must be the one whose final DEF the stage's digest check held to
# release 1.3's (eco/start_1_3.sha256): the DEF written from it equals that DEF byte for byte.
write_def $build/start.def
if {[exec sha256sum $build/start.def | cut -d " " -f 1] ne [exec sha256sum $start/final/$top.def | cut -d " " -f 1]} {
    error "eco: $start/8_eco.odb is not the database of $start/final/$top.def, which is release 1.3's"
}
file delete $build/start.def
puts "eco: $start/8_eco.odb writes $start/final/$top.def, release 1.3's final DEF"
set_dont_use $dont_use_cells
source_parasitics
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
set_global_routing_layer_adjustment M5-M7 0.10

# QUERIES
proc expect {condition message} {
    if {![uplevel 1 [list expr $condition]]} { error "eco: the start layout is not as expected: $message" }
}
# Names from the netlist hold their bus brackets escaped in the database.
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}
proc inst {name} {
    set found [$::block findInst [db_name $name]]
    if {$found eq "NULL"} { error "eco: no instance $name" }
    return $found
}
proc master_of {inst} {
    [$inst getMaster] getName
}
proc input_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: [$inst getName]/$pin is not connected" }
    return [$iterm getNet]
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "eco: [$net getName] has no driver"
}
proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    return $loads
}
proc is_buffer {inst} {
    regexp {^(BUF|HB)} [master_of $inst]
}
proc is_inverter {inst} {
    regexp {^INV} [master_of $inst]
}
# The net behind any buffers that timing repair put on NET: the output of the first gate that is no buffer
proc behind_buffers {net} {
    while 1 {
        set gate [[driver_of $net] getInst]
        if {![is_buffer $gate]} { return $net }
        set net [input_net $gate A]
    }
}
# The single input load of NET on a cell whose master matches PATTERN
proc load_of_kind {net pattern} {
    set found {}
    foreach iterm [input_loads $net] {
        if {[string match $pattern [master_of [$iterm getInst]]]} { lappend found $iterm }
    }
    expect {[llength $found] == 1} "[$net getName] has [llength $found] loads of kind $pattern"
    return [lindex $found 0]
}
# A pin's net's value with the inverse polarity: back through buffers to an inverter, whose input it is
proc inverse_of {net} {
    set gate [[driver_of [behind_buffers $net]] getInst]
    expect {[is_inverter $gate]} "[$net getName] comes from [master_of $gate], not an inverter"
    return [input_net $gate A]
}
# A pin (an iterm) that ends only on scan inputs, directly or through buffers: the scan path, which the change
# leaves as it is
proc scan_path_only {iterm} {
    if {[[$iterm getMTerm] getName] eq "SI"} { return 1 }
    set gate [$iterm getInst]
    if {![is_buffer $gate]} { return 0 }
    foreach load [input_loads [input_net $gate Y]] {
        if {![scan_path_only $load]} { return 0 }
    }
    return 1
}
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
# The centre of the cells on a list of nets (drivers and loads) and instances
proc centre_of {objects} {
    set sx 0
    set sy 0
    set n 0
    foreach object $objects {
        if {[string match *dbNet* $object]} {
            set insts [lmap iterm [$object getITerms] { $iterm getInst }]
        } else {
            set insts [list $object]
        }
        foreach inst $insts {
            lassign [centre $inst] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
            incr n
        }
    }
    expect {$n > 0} "no cell to place a spare by"
    list [expr {$sx / $n}] [expr {$sy / $n}]
}

# Every register that the change reads is a scan flop with QN alone (SDFH*), which holds the RTL register's
# own value (synthesis keeps each register's polarity), so its QN is the register's inverse.
proc register {name} {
    set flop [inst $name]
    expect {[string match SDFH* [master_of $flop]]} "$name is a [master_of $flop], not a scan flop with QN alone"
    return $flop
}

# EXISTING LOGIC THAT THE CHANGE JOINS
# Register file: copy pause's flop takes AO32(en, rn, write_data[1], q, en_n), which is en ? rn & data : q, with
# en CONTROL's write enable or the reset, and rn the cfg side out of reset.
set cfg_pause [register {u_regs.cfg_copy_pause$_DFFE_PP_}]
set cfg_pause_gate [[driver_of [behind_buffers [input_net $cfg_pause D]]] getInst]
expect {[string match AO32* [master_of $cfg_pause_gate]]} "copy pause's D comes from [master_of $cfg_pause_gate]"
set cfg_en [input_net $cfg_pause_gate A1]
set cfg_rn [input_net $cfg_pause_gate A2]
set cfg_en_n [input_net $cfg_pause_gate B2]
expect {[inverse_of $cfg_en_n] eq $cfg_en} "copy pause's hold term is not the inverted enable"
expect {[inverse_of [input_net $cfg_pause_gate B1]] eq [input_net $cfg_pause QN]} "copy pause's hold term is not its own value"
expect {[inverse_of [input_net $cfg_pause_gate A3]] eq [input_net [register {u_regs.write_data[1]$_DFFE_PP_}] QN]} \
    "copy pause's data term is not write_data[1]"
# write_data[2], the bit's data, true: the inverter on that flop's QN (FREE_PUSH's page takes it too)
set write_data_2_n [input_net [register {u_regs.write_data[2]$_DFFE_PP_}] QN]
set write_data_2 [input_net [[load_of_kind $write_data_2_n INV*] getInst] Y]
# Read data: bit 1's select takes OA332(..., pause_n, control_n), with control_n low when the read address is
# CONTROL's; the same net selects bits 4 to 7, N's bits, and nothing else.
set cfg_pause_n [input_net $cfg_pause QN]
set read_select_1 [[load_of_kind $cfg_pause_n OA332*] getInst]
expect {[input_net $read_select_1 C1] eq $cfg_pause_n} "bit 1's read select does not take copy pause on C1"
set read_control_n [input_net $read_select_1 C2]
set selects [lmap iterm [input_loads $read_control_n] {
    if {![string match OA332* [master_of [$iterm getInst]]] || [[$iterm getMTerm] getName] ne "C2"} continue
    set iterm
}]
expect {[llength $selects] == 5 && [llength [input_loads $read_control_n]] == 5} \
    "CONTROL's read select drives [llength [input_loads $read_control_n]] pins, not the selects of bits 1 and 4 to 7"
foreach bit {2 3} {
    set field_n [input_net [register "u_regs.cfg_copy_interval\[$bit\]\$_DFFE_PP_"] QN]
    expect {[input_net [[load_of_kind $field_n OA332*] getInst] C2] eq $read_control_n} \
        "N's bit $bit is not read under CONTROL's select"
}
# s_axi_rdata[2]'s flop takes, behind hold buffers, INV(read_2_n): read_2 is the select of every other source
# of bit 2. The new read-back's OAI21 takes the inverter's place as the driver of read_2.
set read_data_2 [register {u_regs.s_axi_rdata[2]$_DFFE_PP_}]
set read_2 [behind_buffers [input_net $read_data_2 D]]
set read_2_inverter [driver_of $read_2]
expect {[is_inverter [$read_2_inverter getInst]]} "s_axi_rdata[2]'s D does not come from an inverter"
set read_2_n [input_net [$read_2_inverter getInst] A]
# read_2 reaches s_axi_rdata[2]'s D alone, through its hold buffers, so the new term reaches nothing else
proc ends_on {net pin} {
    foreach iterm [input_loads $net] {
        if {$iterm eq $pin} continue
        set gate [$iterm getInst]
        if {![is_buffer $gate] || ![ends_on [input_net $gate Y] $pin]} { return 0 }
    }
    return 1
}
expect {[ends_on $read_2 [$read_data_2 findITerm D]]} "bit 2's read term [$read_2 getName] reaches more than s_axi_rdata[2]"
# Bridge: copy pause's core_clk flop takes, behind hold buffers, AND2(pause, rn), with pause the register file's
# copy pause through an inverter and rn the core side out of reset; rst, its inverse, is the bridge's reset.
set core_pause [register {u_cfg_bridge.copy_pause$_DFF_P_}]
set core_pause_gate [[driver_of [behind_buffers [input_net $core_pause D]]] getInst]
expect {[string match AND2* [master_of $core_pause_gate]]} "the bridge's copy pause D comes from [master_of $core_pause_gate]"
set pause_pins {}
set core_rn ""
foreach pin {A B} {
    set net [input_net $core_pause_gate $pin]
    set gate [[driver_of [behind_buffers $net]] getInst]
    if {[is_inverter $gate] && [behind_buffers [input_net $gate A]] eq $cfg_pause_n} {
        lappend pause_pins $pin
    } else {
        set core_rn $net
    }
}
expect {[llength $pause_pins] == 1 && $core_rn ne ""} "the bridge's copy pause AND2 takes copy pause on {$pause_pins}, not on one pin"
set core_rst [inverse_of $core_rn]
# rst comes, through repeaters, an odd number of inversions from the gate that gives the core side's out of
# reset from the core reset synchronizer's last flop (QN, low in reset) with the test-mode bypass
proc repeater_source {net} {
    set inversions 0
    while 1 {
        set gate [[driver_of $net] getInst]
        if {[is_buffer $gate]} {
        } elseif {[is_inverter $gate]} {
            incr inversions
        } else {
            return [list $gate $inversions]
        }
        set net [input_net $gate A]
    }
}
lassign [repeater_source $core_rst] reset_gate inversions
set from_synchronizer 0
foreach iterm [$reset_gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [driver_of [$iterm getNet]]
    if {[string match u_core_reset.* [[$driver getInst] getName]] && [[$driver getMTerm] getName] eq "QN"} {
        set from_synchronizer 1
    }
}
expect {$from_synchronizer && $inversions % 2 == 1} \
    "the bridge's reset is not the core reset synchronizer's out of reset inverted ([$reset_gate getName], $inversions inversions)"
# Copy sequencer: urgent_held's QN, low while the urgent hint is held
set urgent_held [register {u_copy_seq.urgent_held$_DFF_P_}]
set urgent_held_n [input_net $urgent_held QN]
# Free list: tries == 4 is AND3(tries[1]_n, tries[0]_n, tries[2]), the term of pop_now that stops the pops
set tries_n [lmap bit {0 1 2} { input_net [register "u_break.u_free_list.tries\[$bit\]\$_DFFE_PP_"] QN }]
set tries_spent ""
foreach iterm [input_loads [lindex $tries_n 0]] {
    set gate [$iterm getInst]
    if {![string match AND3* [master_of $gate]]} continue
    set inputs [lmap pin {A B C} { input_net $gate $pin }]
    if {[lindex $tries_n 1] ni $inputs} continue
    set others [lmap net $inputs { if {$net in [lrange $tries_n 0 1]} continue; set net }]
    if {[llength $others] != 1 || [inverse_of [lindex $others 0]] ne [lindex $tries_n 2]} continue
    set tries_spent [input_net $gate Y]
}
expect {$tries_spent ne ""} "no decode of tries == 4 in the free list"
# The four N lines: each bridge flop's QN, and its loads in the interval compare (every load but the scan path)
set interval_n {}
set interval_loads {}
foreach bit {0 1 2 3} {
    set flop [register "u_cfg_bridge.copy_interval\[$bit\]\$_DFF_P_"]
    set net [input_net $flop QN]
    set compare {}
    foreach iterm [input_loads $net] {
        if {![scan_path_only $iterm]} { lappend compare $iterm }
    }
    expect {[llength $compare] >= 2} "N's bit $bit reaches [llength $compare] compare gates"
    lappend interval_n $net
    lappend interval_loads $compare
}

# SPARES
# Free spares by kind (spare_<group>_<kind>_<n>); a spare is taken once, and only with every input on a tie.
set spares [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind]} {
        dict lappend spares $kind $inst
    }
}
set used {}
proc is_tie {net} {
    regexp {^TIE} [master_of [[driver_of $net] getInst]]
}
proc group_of {spare} {
    lindex [split [$spare getName] _] 1
}
# Whether the group of SPARE has a free spare of KIND
proc group_has_free {spare kind} {
    foreach other [dict get $::spares $kind] {
        if {$other ni $::used && [group_of $other] == [group_of $spare]} { return 1 }
    }
    return 0
}
# The free spare of KIND nearest to the cells of OBJECTS; a flop must be clocked by CLOCK on an ungated leaf,
# with PARTNER the spare's group must also have a free spare of that kind (a gate and the inverter that
# follows it, taken from one group), and with GROUP the spare must be of that group. A spare is taken only
# within reach (the spare plan puts a group within about 20 um of every cell), or the stage stops.
set reach 25.0
# How far the free spare of KIND nearest to the cells of OBJECTS is, in um (a large figure when none is free)
proc free_distance {kind objects} {
    lassign [centre_of $objects] x y
    set best 1e9
    foreach spare [dict get $::spares $kind] {
        if {$spare in $::used} continue
        lassign [centre $spare] sx sy
        set best [expr {min($best, (abs($sx - $x) + abs($sy - $y)) / double($::dbu))}]
    }
    return $best
}
proc take_spare {kind objects {clock ""} {partner ""} {group ""}} {
    lassign [centre_of $objects] x y
    set best ""
    set best_distance 0
    foreach spare [dict get $::spares $kind] {
        if {$spare in $::used} continue
        if {$clock ne "" && [clock_source [$spare findITerm CLK]] ne [list $clock 0]} continue
        if {$partner ne "" && ![group_has_free $spare $partner]} continue
        if {$group ne "" && [group_of $spare] != $group} continue
        lassign [centre $spare] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $spare
            set best_distance $distance
        }
    }
    expect {$best ne ""} "no free spare of kind $kind"
    expect {$best_distance <= $::reach * $::dbu} "the nearest free $kind, [$best getName], is [expr {$best_distance / double($::dbu)}] um from its logic"
    foreach iterm [$best getITerms] {
        if {[$iterm isInputSignal] && !($kind eq "sdfh" && [[$iterm getMTerm] getName] in {CLK SE SI})} {
            expect {[$iterm getNet] ne "NULL" && [is_tie [$iterm getNet]]} "[$best getName]/[[$iterm getMTerm] getName] is not on a tie"
        }
    }
    lappend ::used $best
    puts [format "eco: %-24s %-22s at %.3f %.3f um, %.1f um from its logic" [$best getName] [master_of $best] \
        [expr {[lindex [centre $best] 0] / double($::dbu)}] [expr {[lindex [centre $best] 1] / double($::dbu)}] \
        [expr {$best_distance / double($::dbu)}]]
    return $best
}

# THE CHANGE
# The global router records what changes from here on.
global_route -start_incremental
set touched [dict create]
set rerouted [dict create]
proc touch {net why} {
    if {$net eq "NULL"} return
    dict lappend ::touched [$net getName] $why
    dict lappend ::rerouted [$net getName] $why
}
proc new_net {name} {
    set net [odb::dbNet_create $::block [db_name $name]]
    if {$net eq "NULL"} { error "eco: cannot create net $name" }
    touch $net "new"
    return $net
}
# Wire PIN of SPARE to NET: its tie is cut. The spare's flags stay; dont_touch is lifted only for the edit.
proc wire {spare pin net} {
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [master_of $spare] has no pin $pin" }
    set keep [$spare isDoNotTouch]
    $spare setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_keep [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_keep
        touch $old "lost [$spare getName]/$pin"
    }
    set net_keep [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_keep
    $spare setDoNotTouch $keep
    touch $net "gained [$spare getName]/$pin"
}
# Move an existing cell's input pin ITERM to NET
proc move_load {iterm net} {
    set old [$iterm getNet]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    $iterm disconnect
    $iterm connect $net
    touch $old "lost $name"
    touch $net "gained $name"
}

# sce_regs: cfg_urgent_exempt = en ? rn & write_data[2] : q, as AOI22(en, load_n, en_n, q_n) with
# load_n = NAND2(rn, write_data[2]); the flop's QN is q_n.
set cfg_flop [take_spare sdfh [list $cfg_pause $cfg_pause_gate] cfg_clk]
set cfg_q_n [input_net $cfg_flop QN]
set cfg_load_n [new_net u_regs.eco_urgent_exempt_load_n]
set cfg_d [new_net u_regs.eco_urgent_exempt_d]
set cell [take_spare nand2 [list $cfg_rn $write_data_2 $cfg_flop]]
wire $cell A $cfg_rn
wire $cell B $write_data_2
wire $cell Y $cfg_load_n
set cell [take_spare aoi22 [list $cfg_en $cfg_en_n $cfg_flop]]
wire $cell A1 $cfg_en
wire $cell A2 $cfg_load_n
wire $cell B1 $cfg_en_n
wire $cell B2 $cfg_q_n
wire $cell Y $cfg_d
wire $cfg_flop D $cfg_d

# Read-back: read_2 = OAI21(control_n, q_n, read_2_n) = (CONTROL & q) | every other source of bit 2. The
# inverter that drove read_2 is left on read_2_n, with its output open.
set cell [take_spare oai21 [list $read_control_n $read_2 $cfg_flop]]
set inverter_output [$read_2_inverter getNet]
$read_2_inverter disconnect
touch $inverter_output "lost [[$read_2_inverter getInst] getName]/Y"
# That inverter stays in the base layers with its output open; dont_touch keeps later repair from removing it.
[$read_2_inverter getInst] setDoNotTouch 1
puts "eco: [[$read_2_inverter getInst] getName] ([master_of [$read_2_inverter getInst]]) left with its output open"
wire $cell A1 $read_control_n
wire $cell A2 $cfg_q_n
wire $cell B $read_2_n
wire $cell Y $read_2

# sce_cfg_bridge: urgent_exempt = rn & cfg_urgent_exempt, as NOR2(cfg_q_n, rst), every core_clk edge.
set core_flop [take_spare sdfh [list $core_pause $core_pause_gate] core_clk]
set core_q_n [input_net $core_flop QN]
set core_d [new_net u_cfg_bridge.eco_urgent_exempt_d]
set cell [take_spare nor2 [list $cfg_flop $core_rst $core_flop]]
wire $cell A $cfg_q_n
wire $cell B $core_rst
wire $cell Y $core_d
wire $core_flop D $core_d

# sce_copy_seq: window = urgent_exempt & (urgent_held | tries_spent), as AOI21(urgent_held_n, tries_spent_n,
# urgent_exempt_n); each N line: taken_n = INV(NOR2(n_n, window)), which is n_n | window, so that N reads 0
# in the window.
set window [new_net u_copy_seq.eco_exempt_window]
set compare_cells [lsort -unique [lmap iterm [concat {*}$interval_loads] { $iterm getInst }]]
set spent_n [new_net u_copy_seq.eco_tries_spent_n]
set window_gate [take_spare aoi21 [concat [list $urgent_held $tries_spent $core_flop] $compare_cells]]
set cell [take_spare inv [list $tries_spent $window_gate]]
wire $cell A $tries_spent
wire $cell Y $spent_n
wire $window_gate A1 $urgent_held_n
wire $window_gate A2 $spent_n
wire $window_gate B $core_q_n
wire $window_gate Y $window
foreach bit {0 1 2 3} net $interval_n loads $interval_loads {
    set taken [new_net "u_copy_seq.eco_interval_taken\[$bit\]"]
    set taken_n [new_net "u_copy_seq.eco_interval_taken_n\[$bit\]"]
    set gate [take_spare nor2 [concat [list $net $window_gate] [lmap iterm $loads { $iterm getInst }]] "" inv]
    set inverter [take_spare inv [list $gate] "" "" [group_of $gate]]
    wire $gate A $net
    wire $gate B $window
    wire $gate Y $taken
    wire $inverter A $taken
    wire $inverter Y $taken_n
    foreach iterm $loads {
        move_load $iterm $taken_n
    }
}

# ROUTING
# Every net whose pins changed loses its wires, so that the router builds it afresh from the new guides; the
# detailed router then routes those nets and mends what they meet. The extraction gives the timing of the
# change in this session (the fast corner alone, as the hand-off views and sign-off time it).
proc route_touched {} {
    foreach name [lsort [dict keys $::touched]] {
        set wire [[$::block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: routing [dict size $::touched] nets"
    set ::touched [dict create]
    global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/8_eco_congestion.rpt
    detailed_route -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
        -top_routing_layer [lindex [split $::signal_layers -] 1] \
        -output_drc $::env(REPORT_DIR)/8_eco_drc.rpt
    # The session times on the extraction as read back from its SPEF, as the reports and sign-off read it.
    extract_parasitics -ext_model_file $::kit/rcx_patterns.rules
    write_spef $::build/8_eco_round.spef
    read_spef $::build/8_eco_round.spef
}
route_touched

# HOLD OF THE NEW CROSSING
# The register file's bit reaches the bridge's copy from cfg_clk to core_clk, where the flow's constraints
# hold 30 ps of uncertainty (the 10 ps of the mode and the 20 ps that the integration notes let cfg_clk lead).
# Spare buffers go in front of the copy's D, the free one nearest to it each time, until that hold at FF meets
# the margin that release 1.3's repair kept on extracted wires (5 ps); an inverter pair where no free buffer
# is within reach.
set crossing_margin 5.0
proc crossing_hold {} {
    set path [find_timing_paths -from [get_cells [$::cfg_flop getName]] -to [get_pins [$::core_flop getName]/D] \
        -path_delay min]
    expect {$path ne ""} "no path from the register file's bit to its core copy"
    get_property $path slack
}
set hold_cells {}
while {[set slack [crossing_hold]] < $crossing_margin} {
    puts [format "eco: crossing hold at FF %.1f ps, under %.1f ps" $slack $crossing_margin]
    expect {[llength $hold_cells] < 8} "the crossing's hold is still short after [llength $hold_cells] spares"
    global_route -start_incremental
    set d [input_net $core_flop D]
    set step [llength $hold_cells]
    set near [list $core_flop [[driver_of $d] getInst]]
    if {[free_distance buf $near] <= $reach || [free_distance inv $near] > $reach} {
        set cell [take_spare buf [list $core_flop [[driver_of $d] getInst]]]
        set delayed [new_net "u_cfg_bridge.eco_urgent_exempt_hold_$step"]
        wire $cell A $d
        wire $cell Y $delayed
        lappend hold_cells $cell
    } else {
        set first [take_spare inv [list $core_flop [[driver_of $d] getInst]]]
        set second [take_spare inv [list $core_flop $first]]
        set middle [new_net "u_cfg_bridge.eco_urgent_exempt_hold_${step}_n"]
        set delayed [new_net "u_cfg_bridge.eco_urgent_exempt_hold_$step"]
        wire $first A $d
        wire $first Y $middle
        wire $second A $middle
        wire $second Y $delayed
        lappend hold_cells $first $second
    }
    wire $core_flop D $delayed
    route_touched
}
puts [format "eco: crossing hold at FF %.1f ps with %d spares in front of the copy" $slack [llength $hold_cells]]

# NETS THAT THE CHANGE ROUTED
foreach name [lsort [dict keys $rerouted]] {
    puts "eco: routed [format %-44s $name] [join [lsort -unique [dict get $rerouted $name]] {, }]"
}
puts "eco: [llength $used] spares used, [dict size $rerouted] nets routed by the change"
set list [open $::env(REPORT_DIR)/routed_nets.txt w]
puts $list [join [lsort [lmap name [dict keys $rerouted] { string map {\\ ""} $name }]] \n]
close $list

# THE USED SPARES
# Every signal pin of each used spare and its net, for eco/spares_used.csv (make eco-spare-list), which the
# ECO's spare check holds the final layout to.
set list [open $::env(REPORT_DIR)/spares_used.csv w]
puts $list "# Spare cells that release 1.4 uses, each signal pin with its net in the final layout."
puts $list "# Generated by eco/urgent_exempt.tcl (make eco-spare-list), do not edit."
puts $list "instance,master,pin,net"
foreach spare [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $used] {
    foreach iterm [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} [$spare getITerms]] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        puts $list [join [list [$spare getName] [master_of $spare] [[$iterm getMTerm] getName] \
            [expr {$net eq "NULL" ? "" : [$net getName]}]] ,]
    }
}
close $list

# TIMING OF THE CHANGE AT FF
# The worst hold through each used spare, and the whole layout's worst slack, on the final extraction.
foreach spare $used {
    set name [$spare getName]
    set pins [expr {[string match *sdfh* $name] ? [list -to $name/D] : [list -through $name/Y]}]
    set path [find_timing_paths {*}$pins -path_delay min]
    if {$path eq ""} {
        puts "eco: hold $name: no path"
        continue
    }
    puts [format "eco: hold at FF %-22s slack %7.1f ps from %s" $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]]]
}
report_worst_slack -min -digits 1

# FINAL VIEWS
# The database and DEF are written ahead of the last extraction, which drops the router's patches.
check_placement
save_stage 8_eco
file mkdir $build/final
write_def $build/final/$top.def
write_netlist $build/final/$top.v
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/8_eco.spef
file copy -force $build/8_eco.spef $build/final/$top.spef
stream_gds $build/final/$top.def $build/final/$top.gds
