# Revelry-SCE stand-alone constraints, shift mode, final layout
# Written by flow/handoff_sdc.tcl from constraints/shift.sdc as read on the final layout at each corner.
# It sources no other file. Times in ps, capacitances in fF.
#
# Set the corner of the session before reading it: set view_corner ss (or tt, ff).
if {![info exists view_corner] || $view_corner ni {ss tt ff}} {
    error "revelry_sce shift constraints: set view_corner to one of ss tt ff before reading them"
}
set_units -time ps -capacitance fF
current_design revelry_sce

# CLOCKS, EXCEPTIONS, CASE ANALYSIS AND DERATES
# As write_sdc gave them from the constraints; clocks are propagated through the built tree.
create_clock -name core_clk -period 10000.000 [get_ports {core_clk}]
set_clock_uncertainty -setup 40.000 core_clk
set_clock_uncertainty -hold 10.000 core_clk
set_propagated_clock [get_clocks {core_clk}]
create_generated_clock -name cfg_clk -source [get_ports {core_clk}] -divide_by 1 [get_ports {cfg_clk}]
set_clock_uncertainty -setup 40.000 cfg_clk
set_clock_uncertainty -hold 10.000 cfg_clk
set_propagated_clock [get_clocks {cfg_clk}]
set_case_analysis 1 [get_ports {scan_en}]
set_case_analysis 1 [get_ports {test_mode}]
set_timing_derate -early 0.950
set_timing_derate -late 1.050
set_timing_derate -cell_delay -early 0.900 [get_lib_cells {fakeram7_256x32/fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.100 [get_lib_cells {fakeram7_256x32/fakeram7_256x32}]
set_timing_derate -cell_delay -early 0.900 [get_lib_cells {fakeram7_64x256/fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.100 [get_lib_cells {fakeram7_64x256/fakeram7_64x256}]
set_timing_derate -cell_delay -early 0.900 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_delay -late 1.100 [get_lib_cells {fakeram_256x64/fakeram_256x64}]

# DRIVERS AND LOADS
set_load -pin_load 10.000 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y -input_transition_rise 0.000 -input_transition_fall 0.000 \
    [all_inputs]

# PORT DELAYS
# Each budget counts from the mean clock arrival at the block's registers. An input's delay is the budget
# plus that arrival; an output's is the budget less it. Mean arrivals on the final layout (ps):
#   ss: cfg_clk 285.9 core_clk 292.1
#   tt: cfg_clk 213.5 core_clk 222.2
#   ff: cfg_clk 171.0 core_clk 183.2
switch -- $view_corner {
    ss {
        # 1000 + 285.9
        set_input_delay -clock cfg_clk -max 1285.9 [get_ports {s_axi_araddr[*] s_axi_arvalid s_axi_awaddr[*] \
            s_axi_awvalid s_axi_bready s_axi_rready s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid}]
        # 4000 + 285.9
        set_input_delay -clock cfg_clk -max 4285.9 [get_ports {cfg_rst_n scan_in[15]}]
        # 0 + 285.9
        set_input_delay -clock cfg_clk -min 285.9 [get_ports {s_axi_araddr[*] s_axi_arvalid s_axi_awaddr[*] \
            s_axi_awvalid s_axi_bready s_axi_rready s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid scan_in[15]}]
        # 2000 + 285.9
        set_input_delay -clock cfg_clk -min 2285.9 [get_ports {cfg_rst_n}]
        # 0 + 292.1
        set_input_delay -clock core_clk 292.1 [get_ports {test_mode}]
        # 4000 + 292.1
        set_input_delay -clock core_clk -max 4292.1 [get_ports {core_rst_n scan_en scan_in[0] scan_in[1] \
            scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] \
            scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
        # 440 + 292.1
        set_input_delay -clock core_clk -max 732.1 [get_ports {meta_req_ready meta_rsp_rdata[*] meta_rsp_valid \
            remap_ack_map[*] remap_ack_valid remap_ready upd_req_map[*] upd_req_op upd_req_page[*] \
            upd_req_valid upd_rsp_ready}]
        # 500 + 292.1
        set_input_delay -clock core_clk -max 792.1 [get_ports {host_req_line[*] host_req_map[*] host_req_op \
            host_req_page[*] host_req_tag[*] host_req_valid}]
        # 625 + 292.1
        set_input_delay -clock core_clk -max 917.1 [get_ports {copy_done_id[*] copy_done_valid copy_req_ready \
            fwd_ready}]
        # 0 + 292.1
        set_input_delay -clock core_clk -min 292.1 [get_ports {copy_done_id[*] copy_done_valid copy_req_ready \
            fwd_ready host_req_line[*] host_req_map[*] host_req_op host_req_page[*] host_req_tag[*] \
            host_req_valid meta_req_ready meta_rsp_rdata[*] meta_rsp_valid remap_ack_map[*] remap_ack_valid \
            remap_ready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] \
            scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] \
            upd_req_map[*] upd_req_op upd_req_page[*] upd_req_valid upd_rsp_ready}]
        # 2000 + 292.1
        set_input_delay -clock core_clk -min 2292.1 [get_ports {core_rst_n}]
        # 1000 - 285.9
        set_output_delay -clock cfg_clk -max 714.1 [get_ports {s_axi_arready s_axi_awready s_axi_bresp[*] \
            s_axi_bvalid s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid s_axi_wready}]
        # 4000 - 285.9
        set_output_delay -clock cfg_clk -max 3714.1 [get_ports {scan_out[15]}]
        # 0 - 285.9
        set_output_delay -clock cfg_clk -min -285.9 [get_ports {s_axi_arready s_axi_awready s_axi_bresp[*] \
            s_axi_bvalid s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid s_axi_wready scan_out[15]}]
        # 4000 - 292.1
        set_output_delay -clock core_clk -max 3707.9 [get_ports {scan_out[0] scan_out[1] scan_out[2] \
            scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] \
            scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
        # 440 - 292.1
        set_output_delay -clock core_clk -max 147.9 [get_ports {meta_req_addr[*] meta_req_valid \
            meta_req_wdata[*] meta_req_write remap_map[*] remap_new_page[*] remap_old_page[*] remap_valid \
            upd_req_ready upd_rsp_count[*] upd_rsp_page[*] upd_rsp_release upd_rsp_status[*] upd_rsp_valid}]
        # 500 - 292.1
        set_output_delay -clock core_clk -max 207.9 [get_ports {host_req_ready}]
        # 625 - 292.1
        set_output_delay -clock core_clk -max 332.9 [get_ports {copy_req_dst_page[*] copy_req_id[*] \
            copy_req_line[*] copy_req_src_page[*] copy_req_valid fwd_line[*] fwd_op fwd_page[*] fwd_tag[*] \
            fwd_valid}]
        # 0 - 292.1
        set_output_delay -clock core_clk -min -292.1 [get_ports {copy_req_dst_page[*] copy_req_id[*] \
            copy_req_line[*] copy_req_src_page[*] copy_req_valid fwd_line[*] fwd_op fwd_page[*] fwd_tag[*] \
            fwd_valid host_req_ready meta_req_addr[*] meta_req_valid meta_req_wdata[*] meta_req_write \
            remap_map[*] remap_new_page[*] remap_old_page[*] remap_valid scan_out[0] scan_out[1] scan_out[2] \
            scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] \
            scan_out[11] scan_out[12] scan_out[13] scan_out[14] upd_req_ready upd_rsp_count[*] upd_rsp_page[*] \
            upd_rsp_release upd_rsp_status[*] upd_rsp_valid}]
    }
    tt {
        # 1000 + 213.5
        set_input_delay -clock cfg_clk -max 1213.5 [get_ports {s_axi_araddr[*] s_axi_arvalid s_axi_awaddr[*] \
            s_axi_awvalid s_axi_bready s_axi_rready s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid}]
        # 4000 + 213.5
        set_input_delay -clock cfg_clk -max 4213.5 [get_ports {cfg_rst_n scan_in[15]}]
        # 0 + 213.5
        set_input_delay -clock cfg_clk -min 213.5 [get_ports {s_axi_araddr[*] s_axi_arvalid s_axi_awaddr[*] \
            s_axi_awvalid s_axi_bready s_axi_rready s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid scan_in[15]}]
        # 2000 + 213.5
        set_input_delay -clock cfg_clk -min 2213.5 [get_ports {cfg_rst_n}]
        # 0 + 222.2
        set_input_delay -clock core_clk 222.2 [get_ports {test_mode}]
        # 4000 + 222.2
        set_input_delay -clock core_clk -max 4222.2 [get_ports {core_rst_n scan_en scan_in[0] scan_in[1] \
            scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] \
            scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
        # 440 + 222.2
        set_input_delay -clock core_clk -max 662.2 [get_ports {meta_req_ready meta_rsp_rdata[*] meta_rsp_valid \
            remap_ack_map[*] remap_ack_valid remap_ready upd_req_map[*] upd_req_op upd_req_page[*] \
            upd_req_valid upd_rsp_ready}]
        # 500 + 222.2
        set_input_delay -clock core_clk -max 722.2 [get_ports {host_req_line[*] host_req_map[*] host_req_op \
            host_req_page[*] host_req_tag[*] host_req_valid}]
        # 625 + 222.2
        set_input_delay -clock core_clk -max 847.2 [get_ports {copy_done_id[*] copy_done_valid copy_req_ready \
            fwd_ready}]
        # 0 + 222.2
        set_input_delay -clock core_clk -min 222.2 [get_ports {copy_done_id[*] copy_done_valid copy_req_ready \
            fwd_ready host_req_line[*] host_req_map[*] host_req_op host_req_page[*] host_req_tag[*] \
            host_req_valid meta_req_ready meta_rsp_rdata[*] meta_rsp_valid remap_ack_map[*] remap_ack_valid \
            remap_ready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] \
            scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] \
            upd_req_map[*] upd_req_op upd_req_page[*] upd_req_valid upd_rsp_ready}]
        # 2000 + 222.2
        set_input_delay -clock core_clk -min 2222.2 [get_ports {core_rst_n}]
        # 1000 - 213.5
        set_output_delay -clock cfg_clk -max 786.5 [get_ports {s_axi_arready s_axi_awready s_axi_bresp[*] \
            s_axi_bvalid s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid s_axi_wready}]
        # 4000 - 213.5
        set_output_delay -clock cfg_clk -max 3786.5 [get_ports {scan_out[15]}]
        # 0 - 213.5
        set_output_delay -clock cfg_clk -min -213.5 [get_ports {s_axi_arready s_axi_awready s_axi_bresp[*] \
            s_axi_bvalid s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid s_axi_wready scan_out[15]}]
        # 4000 - 222.2
        set_output_delay -clock core_clk -max 3777.8 [get_ports {scan_out[0] scan_out[1] scan_out[2] \
            scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] \
            scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
        # 440 - 222.2
        set_output_delay -clock core_clk -max 217.8 [get_ports {meta_req_addr[*] meta_req_valid \
            meta_req_wdata[*] meta_req_write remap_map[*] remap_new_page[*] remap_old_page[*] remap_valid \
            upd_req_ready upd_rsp_count[*] upd_rsp_page[*] upd_rsp_release upd_rsp_status[*] upd_rsp_valid}]
        # 500 - 222.2
        set_output_delay -clock core_clk -max 277.8 [get_ports {host_req_ready}]
        # 625 - 222.2
        set_output_delay -clock core_clk -max 402.8 [get_ports {copy_req_dst_page[*] copy_req_id[*] \
            copy_req_line[*] copy_req_src_page[*] copy_req_valid fwd_line[*] fwd_op fwd_page[*] fwd_tag[*] \
            fwd_valid}]
        # 0 - 222.2
        set_output_delay -clock core_clk -min -222.2 [get_ports {copy_req_dst_page[*] copy_req_id[*] \
            copy_req_line[*] copy_req_src_page[*] copy_req_valid fwd_line[*] fwd_op fwd_page[*] fwd_tag[*] \
            fwd_valid host_req_ready meta_req_addr[*] meta_req_valid meta_req_wdata[*] meta_req_write \
            remap_map[*] remap_new_page[*] remap_old_page[*] remap_valid scan_out[0] scan_out[1] scan_out[2] \
            scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] \
            scan_out[11] scan_out[12] scan_out[13] scan_out[14] upd_req_ready upd_rsp_count[*] upd_rsp_page[*] \
            upd_rsp_release upd_rsp_status[*] upd_rsp_valid}]
    }
    ff {
        # 1000 + 171.0
        set_input_delay -clock cfg_clk -max 1171.0 [get_ports {s_axi_araddr[*] s_axi_arvalid s_axi_awaddr[*] \
            s_axi_awvalid s_axi_bready s_axi_rready s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid}]
        # 4000 + 171.0
        set_input_delay -clock cfg_clk -max 4171.0 [get_ports {cfg_rst_n scan_in[15]}]
        # 0 + 171.0
        set_input_delay -clock cfg_clk -min 171.0 [get_ports {s_axi_araddr[*] s_axi_arvalid s_axi_awaddr[*] \
            s_axi_awvalid s_axi_bready s_axi_rready s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid scan_in[15]}]
        # 2000 + 171.0
        set_input_delay -clock cfg_clk -min 2171.0 [get_ports {cfg_rst_n}]
        # 0 + 183.2
        set_input_delay -clock core_clk 183.2 [get_ports {test_mode}]
        # 4000 + 183.2
        set_input_delay -clock core_clk -max 4183.2 [get_ports {core_rst_n scan_en scan_in[0] scan_in[1] \
            scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] \
            scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
        # 440 + 183.2
        set_input_delay -clock core_clk -max 623.2 [get_ports {meta_req_ready meta_rsp_rdata[*] meta_rsp_valid \
            remap_ack_map[*] remap_ack_valid remap_ready upd_req_map[*] upd_req_op upd_req_page[*] \
            upd_req_valid upd_rsp_ready}]
        # 500 + 183.2
        set_input_delay -clock core_clk -max 683.2 [get_ports {host_req_line[*] host_req_map[*] host_req_op \
            host_req_page[*] host_req_tag[*] host_req_valid}]
        # 625 + 183.2
        set_input_delay -clock core_clk -max 808.2 [get_ports {copy_done_id[*] copy_done_valid copy_req_ready \
            fwd_ready}]
        # 0 + 183.2
        set_input_delay -clock core_clk -min 183.2 [get_ports {copy_done_id[*] copy_done_valid copy_req_ready \
            fwd_ready host_req_line[*] host_req_map[*] host_req_op host_req_page[*] host_req_tag[*] \
            host_req_valid meta_req_ready meta_rsp_rdata[*] meta_rsp_valid remap_ack_map[*] remap_ack_valid \
            remap_ready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] \
            scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] \
            upd_req_map[*] upd_req_op upd_req_page[*] upd_req_valid upd_rsp_ready}]
        # 2000 + 183.2
        set_input_delay -clock core_clk -min 2183.2 [get_ports {core_rst_n}]
        # 1000 - 171.0
        set_output_delay -clock cfg_clk -max 829.0 [get_ports {s_axi_arready s_axi_awready s_axi_bresp[*] \
            s_axi_bvalid s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid s_axi_wready}]
        # 4000 - 171.0
        set_output_delay -clock cfg_clk -max 3829.0 [get_ports {scan_out[15]}]
        # 0 - 171.0
        set_output_delay -clock cfg_clk -min -171.0 [get_ports {s_axi_arready s_axi_awready s_axi_bresp[*] \
            s_axi_bvalid s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid s_axi_wready scan_out[15]}]
        # 4000 - 183.2
        set_output_delay -clock core_clk -max 3816.8 [get_ports {scan_out[0] scan_out[1] scan_out[2] \
            scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] \
            scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
        # 440 - 183.2
        set_output_delay -clock core_clk -max 256.8 [get_ports {meta_req_addr[*] meta_req_valid \
            meta_req_wdata[*] meta_req_write remap_map[*] remap_new_page[*] remap_old_page[*] remap_valid \
            upd_req_ready upd_rsp_count[*] upd_rsp_page[*] upd_rsp_release upd_rsp_status[*] upd_rsp_valid}]
        # 500 - 183.2
        set_output_delay -clock core_clk -max 316.8 [get_ports {host_req_ready}]
        # 625 - 183.2
        set_output_delay -clock core_clk -max 441.8 [get_ports {copy_req_dst_page[*] copy_req_id[*] \
            copy_req_line[*] copy_req_src_page[*] copy_req_valid fwd_line[*] fwd_op fwd_page[*] fwd_tag[*] \
            fwd_valid}]
        # 0 - 183.2
        set_output_delay -clock core_clk -min -183.2 [get_ports {copy_req_dst_page[*] copy_req_id[*] \
            copy_req_line[*] copy_req_src_page[*] copy_req_valid fwd_line[*] fwd_op fwd_page[*] fwd_tag[*] \
            fwd_valid host_req_ready meta_req_addr[*] meta_req_valid meta_req_wdata[*] meta_req_write \
            remap_map[*] remap_new_page[*] remap_old_page[*] remap_valid scan_out[0] scan_out[1] scan_out[2] \
            scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] \
            scan_out[11] scan_out[12] scan_out[13] scan_out[14] upd_req_ready upd_rsp_count[*] upd_rsp_page[*] \
            upd_rsp_release upd_rsp_status[*] upd_rsp_valid}]
    }
}
