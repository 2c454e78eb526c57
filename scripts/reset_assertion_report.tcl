# Reset assertion to the ready outputs on the final layout, with the flops' clear-to-output arcs timed.
# Run in openroad (OpenSTA), not laypnr: the timer of the flow and that of sign-off leave a flop's
# asynchronous clear-to-Q arc out of every path (OpenSTA's default, sta::preset_clr_arcs_enabled 0; laypnr has
# no switch for it), so from a reset port they time only the test-mode bypass of the synchronizer, not the
# assertion through its gate flop, and the reset ports' bound in constraints/resets.sdc is checked on the
# wrong path. Here the arcs are on, and each reset port's path through its synchronizer's gate flop
# (u_core_reset, u_cfg_reset: gate_second, clear to QN) to each ready output of its domain is timed at the
# corner that REPORT_CORNERS names, in the functional mode, on the flow's extraction of the final layout.
# Each path must meet its bound (one period of the reset's own clock, less the output's budget) with at least
# RESET_AIM ps of slack (the setup aim, 86 ps, as every port path); the report fails where one is under it,
# where a path is missing, or where an output gets no path.
source flow/setup.tcl
set stage $::env(REPORT_STAGE)
set aim $::env(RESET_AIM)
if {[llength $corners] != 1} { error "reset_assertion: one corner a session, not $corners" }
set corner [lindex $corners 0]
read_def $build/final/$top.def
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $build/$stage.spef
sta::set_preset_clr_arcs_enabled 1

set failures 0
foreach {port gate outputs} {
    core_rst_n u_core_reset {host_req_ready upd_req_ready}
    cfg_rst_n  u_cfg_reset  {s_axi_awready s_axi_wready s_axi_arready}
} {
    set through [get_pins -quiet "$gate.gate_second*/QN"]
    if {[llength $through] != 1} {
        puts "reset_assertion: FAIL $port: [llength $through] gate flops' QN pins under $gate, one expected"
        incr failures
        continue
    }
    foreach output $outputs {
        set paths [find_timing_paths -path_delay max -corner $corner -from [get_ports $port] \
                       -through $through -to [get_ports $output] -group_path_count 1]
        if {![llength $paths] || [[lindex $paths 0] is_unconstrained]} {
            puts "reset_assertion: FAIL $port -> $output: no constrained path through [get_full_name $through]"
            incr failures
            continue
        }
        set path [lindex $paths 0]
        set slack [expr {[$path slack] * 1e12}]
        set arrival [expr {[$path data_arrival_time] * 1e12}]
        set required [expr {[$path data_required_time] * 1e12}]
        set verdict [expr {$slack >= $aim ? "pass" : "FAIL"}]
        if {$slack < $aim} { incr failures }
        puts [format "reset_assertion: %s %s -> %s through %s: arrival %.1f, required %.1f, slack %.1f ps (aim %s) %s" \
            $corner $port $output [get_full_name $through] $arrival $required $slack $aim $verdict]
        report_checks -path_delay max -corner $corner -from [get_ports $port] -through $through \
            -to [get_ports $output] -format full -fields {slew cap fanout} -digits 1
    }
}
puts "reset_assertion: $corner: $failures failures"
if {$failures} { exit 1 }
