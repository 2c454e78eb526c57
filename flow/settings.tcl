# FLOORPLAN
# The outline is fixed: the 1.5:1 rectangle that 53% starting utilization gave (die and core alike), on the
# site grid (0.054 um sites, 0.270 um rows): 5,213 sites by 695 rows.
set die_width 281.502          ;# um
set die_height 187.650         ;# um
set utilization 0.53           ;# cells after scan and macros over the core, at the start
set halo 2.0                   ;# around every macro
set narrowed_memories {u_count_side.*}  ;# memories whose halo is narrowed past a strap in it (flow/grid.tcl)
set min_narrowed_halo 0.25     ;# um between such a memory and the rows beside it, at least
set bank_channel 14.0          ;# between the two macros of a count bank; holds the bank's pipeline
set row_channel_density 60    ;# percent of a row channel that cells may fill, the rest kept for wires
set row_channel 12.0           ;# between bank rows, beyond the halos; the banks' pipelines and the wires
                               ;# that cross the bank field east to west, on M2 and M4 beside M6
set table_channel 20.0         ;# between the two copy-table columns
set east_channel 0.0           ;# between the count banks and the copy table, beyond the halos
set banks_per_row 3
set min_west_strip 20.0        ;# room for the intake beside the host port
set tap_distance 25

# PINS
# West, no higher than the lowest bank row: host requests. East: forward port below the copy table, copy
# port above it. North: metadata, count updates and remaps. South: AXI4-Lite and test. Clocks and resets at
# the southwest corner, where they enter.
set edge_of_group {
    host_req_*  west_low
    fwd_*       east_low
    copy_*      east_high
    meta_*      north
    upd_*       north
    remap_*     north
    s_axi_*     south
    scan_*      south
    test_mode   south
    core_clk    corner
    cfg_clk     corner
    core_rst_n  corner
    cfg_rst_n   corner
}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set clock_corner 6.0           ;# clock and reset pins within this distance of the southwest corner

# ROUTING
set signal_layers M2-M7
set clock_layers M5-M7

# PLACEMENT
set place_density 0.62

# CLOCK TREE
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_step 160.0           ;# um between trunk buffers
set trunk_inset 3.0            ;# um from the corner to the root buffer
set hold_margin 0              ;# ps kept over hold at the fast corner by the repair on estimated wires (clock
                               ;# tree and global route); 10 ps there padded ends that met on extracted wires,
                               ;# where the last stage keeps 5 ps (flow/eco.tcl)
set setup_margin 86            ;# ps that setup repair aims over setup at the slow corner: the headroom of a
                               ;# metal-only change through two spare stages (specification, Setup aim)
# REPAIR
# Setup repair changes only the cells of failing paths, each change timed (-few_cells). Without it the repair
# sized every cell together for slack and area, whatever ended failing: at the placement, tree and global
# route stages it resized 25,000, 19,000 and 7,600 cells, 15,000, 12,000 and 4,300 of them to another Vt,
# when 326 ends and fewer failed; that is where release 1.3's SLVT share came from.
set setup_repair_options {-few_cells}
# On global routes the repair is the stock one, which sizes and buffers the design together. At 1.176 ns the
# few-cells repair there stopped at +23.8 ps with 1,223 ends under the aim, each further step gaining less than
# it cost (RSZ-9933), and a higher area price (set_opt_config -area_per_period 10) moved it to +24.0 ps; the
# stock repair on the same tree left 40 ends under the aim, all on one input cone (remap_ack_map), for 11,170
# cells resized and 18.5% SLVT against the grade's 25% (first 1.6 builds). The recovery stage that follows
# gives back what the paths do not need; the placement, tree and last stages keep the few-cells repair.
set global_route_setup_repair_options {}
# Hold repair pads only the ends under the margin (-hold_missed_only). Without it the repair also padded
# every end that met hold within a few ps "for coupling and variation": 1,287 buffers on 1,285 ends that met
# at the global-route stage, 222 on 277 ends at the last stage, which the extraction and sign-off do not
# ask for (the last stage keeps its 5 ps on extracted wires).
set hold_repair_options {-hold_missed_only}

# LEAKAGE AND AREA RECOVERY (flow/recovery.tcl): the setup aim is setup_margin
set recovery_hold_floor 0      ;# ps of hold that a recovered cell and its drivers keep at every corner
set recovery_slew_limit 160    ;# ps at a downsized cell's output and loads: half the kit's max_transition
# Recovery leaves each path this much over the aim for the wires still to come: on global-route estimates,
# the 1st percentile of (extracted - estimated) setup slack over the paths at 86 to 200 ps was -29.6 ps and
# the 5th -19.6 ps (the first build with recovery); on extracted wires the reroute of the last stage's
# changed nets alone remains.
set recovery_guard_estimated 20
set recovery_guard_extracted 5
set recovery_passes 3          ;# passes of each kind at most
# LAST STAGE MARGINS ON EXTRACTED WIRES (flow/eco.tcl): the gap between the flow's extraction and sign-off's,
# end by end on the final layout (make signoff-gap; specification, Last stage margins). On the first routed
# build at 1.176 ns (commit 4668067), of the ends within 30 ps of the flow's worst setup at SS the flow read at
# most 3.2 ps more slack than sign-off did, and of those within 10 ps of its worst hold at FF at most 7.0 ps.
# The last stage repairs setup to the aim plus the setup gap and hold to the hold gap, rounded up.
set signoff_setup_gap 4         ;# ps over the setup aim
set signoff_hold_gap 7          ;# ps of hold at FF (release 1.5 kept 5)
set global_route_overflow_limit 30  ;# tracks over the adjusted capacity from which detailed routing may start;
                               ;# the aim is none, and what is left stands in signoff/pending
set cfg_delay_buffer BUFx4f_ASAP7_75t_L
set clock_match 30             ;# ps, cfg_clk's mean arrival under core_clk's at most
# Strong buffers only: the weaker sizes took the leaves to 50 to 60 ps of slew at the gates' clock pins and
# added a level (runs/clock_closure.rst)
set clock_buffers {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_skew_target 60       ;# ps, under the specification's 80
# Clock gates that drive their registers themselves, as leaves of the tree: the sizes in order, with the load
# each drives at under 50 ps of slew at SS (the kit's tables, 40 ps at CLK). The double-drive ICGx8DC has
# 5.7 fF at CLK against 2.1 fF, so it serves only the gates whose registers need it.
set leaf_gate_cells {ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
set leaf_gate_loads {14.0 17.5 28.0}  ;# fF
set leaf_gate_span 60.0         ;# um, half perimeter of a gate's registers
set clock_pin_cap 0.46          ;# fF, a scan flop's CLK pin at SS
set clock_wire_cap 0.17         ;# fF a um of clock wire on M2 to M5
set clock_cluster_size 64       ;# sinks under one leaf buffer, registers and leaf clock gates
set clock_cluster_diameter 60   ;# um across one leaf cluster: on the layout with the M8/M9 grid, 80 um let
                               ;# upper levels drive 9 to 17 loads over 30 um and more at 50 to 65 ps a stage
                               ;# (tree 313.9-340.3 ps at SS before routing); 60 um gave 302.6-332.3 ps
set memory_clock_lead 20       ;# ps at SS that a memory is clocked ahead of the registers' mean: its inputs
                               ;# ask 50 ps of hold at every corner, so an early clock spares hold buffers
set memory_clock_buffer BUFx12f_ASAP7_75t_L  ;# one a memory, at its clock pin (25 fF)
set memory_buffer_delay 38      ;# ps through that buffer at the slow corner
set memory_lead_buffer BUFx4f_ASAP7_75t_L  ;# ahead of it, where the tap is early
set memory_lead_delay 25        ;# ps through the lead buffer at the slow corner
set memory_wire_delay 0.3       ;# ps a um from the tap to the buffer, as weighed against arrival
set memory_tap_reach 30.0       ;# um from the clock pin to the tap net, doubled until one is found
set memory_taps_per_net 2       ;# memory buffers one tap net may take
set memory_late_tolerance 10   ;# ps at SS that a memory may be clocked after its aim before a farther tap is sought
set memory_tap_reach_max 120.0 ;# um, farthest tap sought
