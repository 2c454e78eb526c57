# RELEASE 1.2: THE COPY INTERVAL ECO
# A scripted stage on release 1.1's final routed database ($ECO_START_DIR/8_eco.odb, with its extraction): the
# cells that eco/copy_interval.patch needs, written here by hand, hung on the existing logic that the patch
# names, placed in free sites beside that logic, routed incrementally, repaired on the paths they touch,
# filled, and written as this directory's 8_eco database with its DEF, netlist, SPEF and GDS under final/.
# Every cell of release 1.1 keeps its place; sign-off's [frozen] table and its equivalence checks judge the
# result (signoff/revelry_sce_eco.toml).
#
# The change, by register (the patch's RTL):
#   sce_regs        CONTROL[7:4], the copy interval N: 4 cfg_clk flops, loaded under CONTROL's write enable
#                   as copy pause is, cleared by the cfg reset, read back in CONTROL.
#   sce_cfg_bridge  copy_interval: 4 core_clk flops that take N every cycle, cleared by the core reset.
#   sce_copy_seq    since_transfer: 5 core_clk flops counting cycles since the last copy_req transfer (1 while
#                   copy_req_valid is high, 31 from reset, saturating at 31); the issue is enabled with no copy
#                   pause and either N = 0 or since_transfer >= 2N + 1; a candidate picked while the interval
#                   is shut is kept until it ends.
# New flops are scan flops on the ungated clock leaf of the register they sit beside, stitched into the chain
# right after it, so that each is in a chain of its own clock: the cfg_clk flops beside copy pause in chain 15,
# each core_clk flop in a core_clk chain of its own, so that those chains stay within one flop of each other.
source flow/setup.tcl
source flow/settings.tcl
source flow/views.tcl
set start $::env(ECO_START_DIR)
read_db $start/8_eco.odb
set_dont_use $dont_use_cells
source_parasitics
set block [ord::get_db_block]
set db [ord::get_db]

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
set_global_routing_layer_adjustment M5-M7 0.10
foreach corner {slow fast} {
    read_spef -corner $corner $start/8_eco.spef
}
puts "eco: release 1.1 layout on its extraction:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# CELLS BEFORE THE ECO
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# QUERIES
proc inst {name} {
    set found [$::block findInst $name]
    if {$found eq "NULL"} { error "eco: no instance $name" }
    return $found
}

proc pin_net {name pin} {
    set iterm [[inst $name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: $name/$pin is not connected" }
    return [$iterm getNet]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# The gate that drives a net, behind any buffers that timing repair put on it
proc logic_driver {net} {
    while 1 {
        set driver [driver_of $net]
        if {$driver eq ""} { error "eco: [$net getName] has no driver" }
        set gate [$driver getInst]
        if {![is_buffer $gate]} { return $gate }
        set net [[$gate findITerm A] getNet]
    }
}

proc input_net {gate pin} {
    set iterm [$gate findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: [$gate getName]/$pin is not connected" }
    return [$iterm getNet]
}

proc expect {condition message} {
    if {![uplevel 1 [list expr $condition]]} { error "eco: the start layout is not as expected: $message" }
}

# The scan input that follows a scan flop in its chain: the SI pin that its QN reaches, directly or through
# buffers and inverters (which may also drive logic, so the chain is always cut at that SI pin)
proc scan_next {flop} {
    set nets [list [[$flop findITerm QN] getNet]]
    for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
        set through {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
                set gate [$iterm getInst]
                if {[regexp {^(BUF|HB|INV)} [[$gate getMaster] getName]]} { lappend through [[$gate findITerm Y] getNet] }
            }
        }
        set nets $through
    }
    error "eco: [$flop getName] ends no chain link"
}

# NEW CELLS AND NETS
# Each new cell is recorded with the existing cells it joins, which place it.
set new_cells {}
set new_nets {}

# A net takes the name of the cell that drives it with "_net" added, since a netlist may not give a cell and a
# net one name.
# Names from the netlist hold their bus brackets escaped, as the start layout's do, so that the DEF, the
# netlist and the SPEF write them alike.
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc new_net {name} {
    set net [odb::dbNet_create $::block [db_name ${name}_net]]
    if {$net eq "NULL"} { error "eco: cannot create net $name" }
    lappend ::new_nets $net
    return $net
}

proc new_cell {master name connections} {
    set cell [odb::dbInst_create $::block [$::db findMaster $master] [db_name $name]]
    if {$cell eq "NULL"} { error "eco: cannot create $master $name" }
    foreach {pin net} $connections {
        set iterm [$cell findITerm $pin]
        if {$iterm eq "NULL"} { error "eco: $master has no pin $pin" }
        $iterm connect $net
    }
    lappend ::new_cells $cell
    return $cell
}

# A new scan flop beside an existing one: same clock leaf and scan enable, and cut into its chain ahead of the
# next flop's scan input
proc new_flop {name d beside} {
    set clock [pin_net [$beside getName] CLK]
    set enable [pin_net [$beside getName] SE]
    set link [scan_next $beside]
    set qn [odb::dbNet_create $::block [db_name [string map {{$_DFFE_PP_} {} {$_DFF_P_} {}} $name]_qn]]
    lappend ::new_nets $qn
    set flop [new_cell SDFHx1_ASAP7_75t_L $name [list CLK $clock D $d SE $enable SI [$link getNet] QN $qn]]
    $link disconnect
    $link connect $qn
    return $flop
}

# SCAN CHAINS OF THE START LAYOUT
# Each chain from its scan_in port, flop to flop (SI to QN), through any buffers and inverters between them.
# The 15 core_clk chains are balanced to within one flop and stay so: each new core_clk flop joins a chain
# that no other new flop joins, beside the nearest flop of such a chain on an ungated core_clk leaf.
set chain_of [dict create]
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
        set next {}
        set through {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set gate [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    dict set chain_of [$gate getName] $chain
                    lappend next [[$gate findITerm QN] getNet]
                } elseif {[regexp {^(BUF|HB|INV)} [[$gate getMaster] getName]]} {
                    lappend through [[$gate findITerm Y] getNet]
                }
            }
        }
        set nets [expr {[llength $next] ? $next : $through}]
    }
}
expect {[llength [lsort -unique [dict values $chain_of]]] == 16} "[llength [lsort -unique [dict values $chain_of]]] chains traced, not 16"
set chains_taken {}

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# The nearest flop to ANCHOR on an ungated leaf of core_clk, in a core_clk chain that no new flop has joined
proc free_chain_neighbour {anchor} {
    set best ""
    dict for {name chain} $::chain_of {
        if {$chain == 15 || $chain in $::chains_taken} continue
        set flop [$::block findInst $name]
        if {$best ne "" && [distance $anchor $flop] >= [distance $anchor $best]} continue
        if {[clock_source [$flop findITerm CLK]] ne {core_clk 0}} continue
        set best $flop
    }
    expect {$best ne ""} "no free core_clk chain for a new flop"
    lappend ::chains_taken [dict get $::chain_of [$best getName]]
    return $best
}

# EXISTING LOGIC THAT THE CHANGE JOINS
# Register file: copy pause's flop takes AO33(rn, en_n, pause, rn, en, write_data[1]): rn is the cfg side out of
# reset, en the CONTROL write enable (WRITE_APPLY, CONTROL's address, strobe 0).
set cfg_pause [inst {u_regs.cfg_copy_pause$_DFFE_PP_}]
set cfg_pause_gate [logic_driver [pin_net [$cfg_pause getName] D]]
expect {[string match AO33* [[$cfg_pause_gate getMaster] getName]]} "copy pause's D comes from [[$cfg_pause_gate getMaster] getName]"
set cfg_rn [input_net $cfg_pause_gate A1]
set cfg_en_n [input_net $cfg_pause_gate A2]
set cfg_en [input_net $cfg_pause_gate B2]
expect {[input_net $cfg_pause_gate B1] eq $cfg_rn} "copy pause's reset term is not shared by both products"
expect {[input_net [logic_driver $cfg_en_n] A] eq $cfg_en} "copy pause's hold term is not the inverted write enable"

# Bridge: copy pause's core_clk flop takes AND2(pause, rn) behind hold buffers; rn is the core side out of reset.
set core_pause [inst {u_cfg_bridge.copy_pause$_DFF_P_}]
set core_pause_gate [logic_driver [pin_net [$core_pause getName] D]]
expect {[string match AND2* [[$core_pause_gate getMaster] getName]]} "the bridge's copy pause D comes from [[$core_pause_gate getMaster] getName]"
set core_rn ""
foreach pin {A B} {
    set net [input_net $core_pause_gate $pin]
    set from [logic_driver $net]
    # The data input comes from the register file's copy pause through an inverter
    if {[string match INV* [[$from getMaster] getName]] && [input_net $from A] eq [pin_net [$cfg_pause getName] QN]} continue
    set core_rn $net
}
expect {$core_rn ne ""} "the bridge's copy pause has no reset input"

# Copy sequencer: the copy port's valid flop
set port_valid [inst {u_copy_seq.u_copy_skid.out_valid$_DFFE_PP_}]
set port_valid_n [pin_net [$port_valid getName] QN]

# The issue's copy pause term: every gate that the bridge's copy pause (QN, not paused) reaches through buffers,
# except the candidate register's own gate (the pick, which the interval must not gate) and the scan chain.
set cand_valid [inst {u_copy_seq.cand_valid$_DFF_P_}]
set pick_gate [[driver_of [pin_net [$cand_valid getName] D]] getInst]
set issue_loads [dict create]
set pending [list [pin_net [$core_pause getName] QN]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set gate [$iterm getInst]
        if {[is_buffer $gate]} {
            lappend pending [[$gate findITerm Y] getNet]
        } elseif {[[$iterm getMTerm] getName] ne "SI" && $gate ne $pick_gate} {
            dict lappend issue_loads [$net getName] $iterm
        }
    }
}
expect {[dict size $issue_loads] > 0} "copy pause reaches no issue gate"

# THE CHANGE
# Fillers leave the rows, and the global router records what changes from here on.
remove_fillers
global_route -start_incremental

# sce_regs: CONTROL[7:4]. Each bit takes AND2(rn, AOI22(en, write_data_n, en_n, q_n)), which is rn & (en ? data : q),
# and is read back in s_axi_rdata[7:4] when the read address is CONTROL's (word 4).
set read_control_a [new_net u_regs.eco_read_control_a]
set read_control_b [new_net u_regs.eco_read_control_b]
set read_address_2 [new_net u_regs.eco_read_address_2]
set read_control [new_net u_regs.eco_read_control]
set a {u_regs.read_address[%d]$_DFFE_PP_}
new_cell INVx1_ASAP7_75t_L u_regs.eco_read_address_2_inv [list A [pin_net [format $a 2] QN] Y $read_address_2]
new_cell AND5x1_ASAP7_75t_L u_regs.eco_read_control_high [list A [pin_net [format $a 9] QN] B [pin_net [format $a 8] QN] \
    C [pin_net [format $a 7] QN] D [pin_net [format $a 6] QN] E [pin_net [format $a 5] QN] Y $read_control_a]
new_cell AND5x1_ASAP7_75t_L u_regs.eco_read_control_low [list A [pin_net [format $a 4] QN] B [pin_net [format $a 3] QN] \
    C $read_address_2 D [pin_net [format $a 1] QN] E [pin_net [format $a 0] QN] Y $read_control_b]
new_cell AND2x2_ASAP7_75t_L u_regs.eco_read_control [list A $read_control_a B $read_control_b Y $read_control]

set interval {}
for {set k 0} {$k < 4} {incr k} {
    set name "u_regs.cfg_copy_interval\[$k\]\$_DFFE_PP_"
    set select [new_net u_regs.eco_interval_select_$k]
    set d [new_net u_regs.eco_interval_d_$k]
    set q [new_net u_regs.eco_interval_q_$k]
    set flop [new_flop $name $d $cfg_pause]
    set qn [[$flop findITerm QN] getNet]
    new_cell AOI22x1_ASAP7_75t_L u_regs.eco_interval_select_$k [list A1 $cfg_en \
        A2 [pin_net "u_regs.write_data\[[expr {$k + 4}]\]\$_DFFE_PP_" QN] B1 $cfg_en_n B2 $qn Y $select]
    new_cell AND2x2_ASAP7_75t_L u_regs.eco_interval_reset_$k [list A $cfg_rn B $select Y $d]
    new_cell INVx1_ASAP7_75t_L u_regs.eco_interval_q_$k [list A $qn Y $q]
    lappend interval $q
    # Read back: s_axi_rdata[4 + k] takes its old read value OR (CONTROL's address AND N[k])
    set rdata [inst "u_regs.s_axi_rdata\[[expr {$k + 4}]\]\$_DFFE_PP_"]
    set old [pin_net [$rdata getName] D]
    set value [new_net u_regs.eco_rdata_$k]
    [$rdata findITerm D] disconnect
    [$rdata findITerm D] connect $value
    new_cell AO21x1_ASAP7_75t_L u_regs.eco_rdata_$k [list A1 $read_control A2 $q B $old Y $value]
}

# sce_cfg_bridge: copy_interval[k] takes AND2(N[k], rn) every core_clk cycle, as copy pause does.
set interval_n {}
for {set k 0} {$k < 4} {incr k} {
    set d [new_net u_cfg_bridge.eco_interval_d_$k]
    new_cell AND2x2_ASAP7_75t_L u_cfg_bridge.eco_interval_d_$k [list A [lindex $interval $k] B $core_rn Y $d]
    set flop [new_flop "u_cfg_bridge.copy_interval\[$k\]\$_DFF_P_" $d [free_chain_neighbour $core_pause]]
    lappend interval_n [[$flop findITerm QN] getNet]
}

# sce_copy_seq: since_transfer, the cycles since the last copy_req transfer, restarted at 1 in every cycle with
# copy_req_valid (v) high:
#   next = 31 in reset; else 1 while v; else 31 when saturated (sat); else since_transfer + 1.
#   Bit 0: NAND2(rn, NOR3(v, sat, s_n[0])); bit k: OAI21(v, NOR2(sat, s[k] ^ carry[k]), rn).
# The gate that lets a line issue: AND2(not paused, open), open = OR2(N == 0, since_transfer >= 2N + 1), the
# compare being the carry chain of since_transfer - {N, 1}: g[k] = MAJ(s[k], N_n[k-1], g[k-1]), g[0] = s[0].
# The hold that keeps a candidate picked while the interval is shut: NOR2(N == 0, g[4]), ORed into the candidate
# register's own toggle term.
set s {}
set s_n {}
set d {}
for {set k 0} {$k < 5} {incr k} {
    lappend d [new_net u_copy_seq.eco_since_d_$k]
}
for {set k 0} {$k < 5} {incr k} {
    set flop [new_flop "u_copy_seq.since_transfer\[$k\]\$_DFF_P_" [lindex $d $k] [free_chain_neighbour $cand_valid]]
    set qn [[$flop findITerm QN] getNet]
    set q [new_net u_copy_seq.eco_since_$k]
    new_cell INVx1_ASAP7_75t_L u_copy_seq.eco_since_$k [list A $qn Y $q]
    lappend s $q
    lappend s_n $qn
}
set transfer [new_net u_copy_seq.eco_port_valid]
new_cell INVx1_ASAP7_75t_L u_copy_seq.eco_port_valid [list A $port_valid_n Y $transfer]

set carry [list "" [lindex $s 0]]
foreach k {2 3 4} {
    set net [new_net u_copy_seq.eco_carry_$k]
    set inputs [list A [lindex $s 0] B [lindex $s 1]]
    if {$k >= 3} { lappend inputs C [lindex $s 2] }
    if {$k >= 4} { lappend inputs D [lindex $s 3] }
    new_cell [dict get {2 AND2x2_ASAP7_75t_L 3 AND3x1_ASAP7_75t_L 4 AND4x1_ASAP7_75t_L} $k] u_copy_seq.eco_carry_$k \
        [list {*}$inputs Y $net]
    lappend carry $net
}
set saturated [new_net u_copy_seq.eco_saturated]
new_cell AND5x1_ASAP7_75t_L u_copy_seq.eco_saturated [list A [lindex $s 0] B [lindex $s 1] C [lindex $s 2] \
    D [lindex $s 3] E [lindex $s 4] Y $saturated]

set zero_hold [new_net u_copy_seq.eco_since_hold_0]
new_cell NOR3x1_ASAP7_75t_L u_copy_seq.eco_since_hold_0 [list A $transfer B $saturated C [lindex $s_n 0] Y $zero_hold]
new_cell NAND2x1_ASAP7_75t_L u_copy_seq.eco_since_d_0 [list A $core_rn B $zero_hold Y [lindex $d 0]]
for {set k 1} {$k < 5} {incr k} {
    set sum [new_net u_copy_seq.eco_since_sum_$k]
    set step_n [new_net u_copy_seq.eco_since_step_$k]
    new_cell XOR2x1_ASAP7_75t_L u_copy_seq.eco_since_sum_$k [list A [lindex $s $k] B [lindex $carry $k] Y $sum]
    new_cell NOR2x1_ASAP7_75t_L u_copy_seq.eco_since_step_$k [list A $saturated B $sum Y $step_n]
    new_cell OAI21x1_ASAP7_75t_L u_copy_seq.eco_since_d_$k [list A1 $transfer A2 $step_n B $core_rn Y [lindex $d $k]]
}

set g [lindex $s 0]
for {set k 1} {$k < 5} {incr k} {
    set net [new_net u_copy_seq.eco_interval_ge_$k]
    new_cell MAJx2_ASAP7_75t_L u_copy_seq.eco_interval_ge_$k [list A [lindex $s $k] B [lindex $interval_n [expr {$k - 1}]] \
        C $g Y $net]
    set g $net
}
set interval_zero [new_net u_copy_seq.eco_interval_zero]
set interval_open [new_net u_copy_seq.eco_interval_open]
new_cell AND4x1_ASAP7_75t_L u_copy_seq.eco_interval_zero [list A [lindex $interval_n 0] B [lindex $interval_n 1] \
    C [lindex $interval_n 2] D [lindex $interval_n 3] Y $interval_zero]
new_cell OR2x2_ASAP7_75t_L u_copy_seq.eco_interval_open [list A $interval_zero B $g Y $interval_open]

# The hold: the candidate register toggles on NOT cand_valid, which becomes OR2(NOT cand_valid, interval shut),
# so that a candidate picked while the interval is shut is kept until it ends.
set interval_shut [new_net u_copy_seq.eco_interval_shut]
new_cell NOR2x1_ASAP7_75t_L u_copy_seq.eco_interval_shut [list A $interval_zero B $g Y $interval_shut]
set toggle_pin ""
foreach iterm [$pick_gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq [pin_net [$cand_valid getName] QN]} { set toggle_pin $iterm }
}
expect {$toggle_pin ne ""} "the candidate register's gate does not take its own QN"
set toggle [new_net u_copy_seq.eco_cand_toggle]
new_cell OR2x2_ASAP7_75t_L u_copy_seq.eco_cand_toggle [list A [pin_net [$cand_valid getName] QN] B $interval_shut Y $toggle]
$toggle_pin disconnect
$toggle_pin connect $toggle

# The issue gates take the new enable in place of copy pause alone
set index 0
dict for {source loads} $issue_loads {
    set enable [new_net u_copy_seq.eco_issue_enable_$index]
    new_cell AND2x2_ASAP7_75t_L u_copy_seq.eco_issue_enable_$index [list A [$block findNet $source] B $interval_open Y $enable]
    foreach iterm $loads {
        puts "eco: issue gate [[$iterm getInst] getName]/[[$iterm getMTerm] getName] takes the interval"
        $iterm disconnect
        $iterm connect $enable
    }
    incr index
}
puts "eco: [llength $new_cells] cells and [llength $new_nets] nets added by hand"

# PLACEMENT
# Each new cell starts at the centre of the existing cells that it joins (of the new ones already placed, for a
# cell that joins only new ones), then the legalizer moves it to the nearest free sites; every cell of release 1.1
# is locked while the new ones are legalized.
proc joined_centre {cell placed} {
    set xs {}
    set ys {}
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        # Clock and scan-enable nets reach far; the logic a cell joins is what places it
        if {[[$iterm getMTerm] getName] in {CLK SE}} continue
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst eq $cell || ([lsearch -exact $::new_cells $inst] >= 0 && ![dict exists $placed $inst])} continue
            set box [$inst getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {![llength $xs]} { return "" }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

set placed [dict create]
for {set pass 0} {$pass < 4 && [dict size $placed] < [llength $new_cells]} {incr pass} {
    foreach cell $new_cells {
        if {[dict exists $placed $cell]} continue
        set centre [joined_centre $cell $placed]
        if {$centre eq ""} continue
        $cell setLocation {*}$centre
        $cell setPlacementStatus PLACED
        dict set placed $cell 1
    }
}
expect {[dict size $placed] == [llength $new_cells]} "[expr {[llength $new_cells] - [dict size $placed]}] new cells join nothing placed"

proc lock_start_cells {status} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::before [$inst getName]] && ![[$inst getMaster] isBlock]} {
            if {$status eq "LOCKED"} {
                dict set ::start_status [$inst getName] [$inst getPlacementStatus]
                $inst setPlacementStatus LOCKED
            } else {
                $inst setPlacementStatus [dict get $::start_status [$inst getName]]
            }
        }
    }
}
set start_status [dict create]
proc legalize {} {
    lock_start_cells LOCKED
    detailed_placement
    check_placement
    lock_start_cells RESTORE
}
global_connect
legalize

# REPAIR
# Slew and load, setup, then hold at both corners, as release 1.1's last stage does, on the change alone: every
# start cell keeps its size, and a start net takes a buffer only where it joins a new cell. Left free, the
# repair also pads start endpoints that met hold narrowly on release 1.1 (31 buffers in a trial), which the
# change does not touch.
set joined [dict create]
foreach cell $new_cells {
    foreach iterm [$cell getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set joined [$iterm getNet] 1 }
    }
}
proc hold_start_design {flag} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::before [$inst getName]]} { $inst setDoNotTouch $flag }
    }
    foreach net [$::block getNets] {
        if {![$net isSpecial] && ![dict exists $::joined $net]} { $net setDoNotTouch $flag }
    }
}
hold_start_design 1
# The integration notes let cfg_clk reach its pin up to 20 ps early against core_clk, which comes off the hold
# of every path from cfg_clk to core_clk; release 1.1's kept 42.1 ps at FF. The new crossings (CONTROL[7:4]
# into the bridge) are repaired with those 20 ps on top of the constraints' hold uncertainty (10 ps).
set cfg_early_allowance 20
set_clock_uncertainty -hold [expr {10 + $cfg_early_allowance}] -from [get_clocks cfg_clk] -to [get_clocks core_clk]
repair_design -slew_margin 20
repair_timing -setup -skip_pin_swap
set eco_hold_margin 5
repair_timing -hold -hold_margin $eco_hold_margin
hold_start_design 0
set_clock_uncertainty -hold 10 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
global_connect
legalize

# NETS TO ROUTE AGAIN
# Every net on a cell that is new, resized or moved loses its wires, so that the router builds it afresh.
set touched [dict create]
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name]} {
        set was [dict get $before $name]
        if {$was eq $now} continue
        if {[lindex $was 0] ne [lindex $now 0]} { incr resized }
        if {[lrange $was 1 2] ne [lrange $now 1 2]} { incr moved }
    } else {
        incr added
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
set removed 0
dict for {name was} $before {
    if {[$block findInst $name] eq "NULL" && ![string match FILLER* [lindex $was 0]]} { incr removed }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: $added cells added, $removed removed, $resized resized, $moved moved (fillers aside); [dict size $touched] nets to route again"
expect {$moved == 0} "$moved start cells moved"
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/8_eco_congestion.rpt

# DETAILED ROUTE AND FILLERS
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -output_drc $::env(REPORT_DIR)/8_eco_drc.rpt
fill_rows
save_stage 8_eco

# FINAL VIEWS
# The database and DEF are written ahead of extraction, which drops the router's patches.
file mkdir $build/final
write_def $build/final/$top.def
write_netlist $build/final/$top.v
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/8_eco.spef
file copy -force $build/8_eco.spef $build/final/$top.spef

# TIMING ON THE NEW EXTRACTION
# The worst setup and hold paths through the new cells, at the corner that binds each
foreach corner {slow fast} {
    read_spef -corner $corner $build/8_eco.spef
}
# Every path through the change passes a hand-written gate (the new flops feed and are fed by them only)
set new_pins {}
foreach cell $new_cells {
    if {![string match *eco_* [$cell getName]]} continue
    foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal]} { lappend new_pins "[$cell getName]/[[$iterm getMTerm] getName]" }
    }
}
set report $::env(REPORT_DIR)/8_eco_new_logic.rpt
report_checks -through [get_pins $new_pins] -path_delay max -corner slow -digits 1 -format full_clock_expanded > $report
report_checks -through [get_pins $new_pins] -path_delay min -corner fast -digits 1 -format full_clock_expanded >> $report
puts "eco: the ECO'd layout on its extraction:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# THE CHANGE ON THE LAYOUT
# Every added cell with its place (8_eco_cells.txt), and the rectangles for scripts/draw_units.py: memories
# grey, start cells dark grey, and each added cell as a 2.5 um square in its unit's colour (the configuration
# registers' and bridge's magenta, the copy sequencer's purple, repair buffers yellow), so that cells a fraction
# of a micron wide can be seen on the whole block.
set dbu [$block getDbUnitsPerMicron]
set half [expr {round(1.25 * $dbu)}]
set cells [open $::env(REPORT_DIR)/8_eco_cells.txt w]
set boxes [open $::env(REPORT_DIR)/8_eco_cells.boxes w]
set die [$block getDieArea]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] $dbu"
set squares {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match TAPCELL* [$master getName]]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[dict exists $before $name]} {
        puts $boxes "[expr {[$master isBlock] ? -1 : -2}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        continue
    }
    lassign [$inst getLocation] x y
    puts $cells [format "%-44s %-22s %8.3f %8.3f" $name [$master getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set colour [expr {[string match u_copy_seq* $name] ? 5 : [string match u_* $name] ? 7 : 2}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend squares "$colour [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]"
}
puts $boxes [join $squares \n]
close $boxes
close $cells

stream_gds $build/final/$top.def $build/final/$top.gds
