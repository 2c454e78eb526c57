# DRIVERS AND LOADS
# Every input, clocks included, is driven by an LVT BUFx4 of the kit; every output sees 10 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# The budget is the share of the period taken outside the block, counted from the mean clock arrival at the
# block's registers; inputs may change right after the edge (-min 0).
source /opt/signoff/sdc.tcl

proc set_port_budget {outside budget ports} {
    set inputs {}
    set outputs {}
    foreach port [get_ports $ports] {
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $budget $inputs
        set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $budget $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}

set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# Host request port (west)
set_port_budget $core 500 {host_req_*}

# Forward and copy ports (east)
set_port_budget $core 625 {fwd_*}
set_port_budget $core 625 {copy_*}

# Metadata, count-update and remap ports (north)
set_port_budget $core 440 {meta_*}
set_port_budget $core 440 {upd_*}
set_port_budget $core 440 {remap_*}

# AXI4-Lite registers (south)
set_port_budget $cfg 1000 {s_axi_*}

# Scan ports (south): chains 0 to 14 shift on core_clk, chain 15 on cfg_clk. They take 40% of the core_clk
# period, in whole picoseconds: 470 ps at 1176 ps. Chain 15 takes the same picoseconds, not 40% of cfg_clk.
set test_budget [expr {$core_period * 2 / 5}]
set core_chains {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_chains scan_in[$chain] scan_out[$chain]
}
set_port_budget $core $test_budget $core_chains
set_port_budget $cfg $test_budget {scan_in[15] scan_out[15]}
set_port_budget $core $test_budget {scan_en}

# test_mode is static while the clocks run
set_port_budget $core 0 {test_mode}
