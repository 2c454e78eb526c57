# Revelry-SCE stand-alone constraints, func mode, final layout
# Written by flow/handoff_sdc.tcl from constraints/func.sdc as read on the final layout at each corner.
# It sources no other file. Times in ps, capacitances in fF.
#
# Set the corner of the session before reading it: set view_corner ss (or tt, ff).
if {![info exists view_corner] || $view_corner ni {ss tt ff}} {
    error "revelry_sce func constraints: set view_corner to one of ss tt ff before reading them"
}
set_units -time ps -capacitance fF
current_design revelry_sce

# CLOCKS, EXCEPTIONS, CASE ANALYSIS AND DERATES
# As write_sdc gave them from the constraints; clocks are propagated through the built tree.
create_clock -name core_clk -period 1250.000 [get_ports {core_clk}]
set_clock_uncertainty -setup 40.000 core_clk
set_clock_uncertainty -hold 10.000 core_clk
set_propagated_clock [get_clocks {core_clk}]
create_generated_clock -name cfg_clk -source [get_ports {core_clk}] -divide_by 2 [get_ports {cfg_clk}]
set_clock_uncertainty -setup 40.000 cfg_clk
set_clock_uncertainty -hold 10.000 cfg_clk
set_propagated_clock [get_clocks {cfg_clk}]
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {cfg_rst_n}]\
           [get_ports {core_rst_n}]] 1250.000
set_false_path -hold\
    -from [list [get_ports {cfg_rst_n}]\
           [get_ports {core_rst_n}]]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {test_mode}]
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
#   ss: cfg_clk 272.5 core_clk 285.3
#   tt: cfg_clk 204.1 core_clk 216.1
#   ff: cfg_clk 164.2 core_clk 177.6
switch -- $view_corner {
    ss {
        # 1000 + 272.5
        set_input_delay -clock cfg_clk -max 1272.5 [get_ports {s_axi_araddr[*] s_axi_arvalid s_axi_awaddr[*] \
            s_axi_awvalid s_axi_bready s_axi_rready s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid}]
        # 500 + 272.5
        set_input_delay -clock cfg_clk -max 772.5 [get_ports {scan_in[15]}]
        # 0 + 272.5
        set_input_delay -clock cfg_clk -min 272.5 [get_ports {s_axi_araddr[*] s_axi_arvalid s_axi_awaddr[*] \
            s_axi_awvalid s_axi_bready s_axi_rready s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid scan_in[15]}]
        # 0 + 285.3
        set_input_delay -clock core_clk 285.3 [get_ports {test_mode}]
        # 440 + 285.3
        set_input_delay -clock core_clk -max 725.3 [get_ports {meta_req_ready meta_rsp_rdata[*] meta_rsp_valid \
            remap_ack_map[*] remap_ack_valid remap_ready upd_req_map[*] upd_req_op upd_req_page[*] \
            upd_req_valid upd_rsp_ready}]
        # 500 + 285.3
        set_input_delay -clock core_clk -max 785.3 [get_ports {host_req_line[*] host_req_map[*] host_req_op \
            host_req_page[*] host_req_tag[*] host_req_valid scan_en scan_in[0] scan_in[1] scan_in[2] \
            scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] \
            scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
        # 625 + 285.3
        set_input_delay -clock core_clk -max 910.3 [get_ports {copy_done_id[*] copy_done_valid copy_req_ready \
            fwd_ready}]
        # 0 + 285.3
        set_input_delay -clock core_clk -min 285.3 [get_ports {copy_done_id[*] copy_done_valid copy_req_ready \
            fwd_ready host_req_line[*] host_req_map[*] host_req_op host_req_page[*] host_req_tag[*] \
            host_req_valid meta_req_ready meta_rsp_rdata[*] meta_rsp_valid remap_ack_map[*] remap_ack_valid \
            remap_ready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] \
            scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] \
            upd_req_map[*] upd_req_op upd_req_page[*] upd_req_valid upd_rsp_ready}]
        # 1000 - 272.5
        set_output_delay -clock cfg_clk -max 727.5 [get_ports {s_axi_arready s_axi_awready s_axi_bresp[*] \
            s_axi_bvalid s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid s_axi_wready}]
        # 500 - 272.5
        set_output_delay -clock cfg_clk -max 227.5 [get_ports {scan_out[15]}]
        # 0 - 272.5
        set_output_delay -clock cfg_clk -min -272.5 [get_ports {s_axi_arready s_axi_awready s_axi_bresp[*] \
            s_axi_bvalid s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid s_axi_wready scan_out[15]}]
        # 440 - 285.3
        set_output_delay -clock core_clk -max 154.7 [get_ports {meta_req_addr[*] meta_req_valid \
            meta_req_wdata[*] meta_req_write remap_map[*] remap_new_page[*] remap_old_page[*] remap_valid \
            upd_req_ready upd_rsp_count[*] upd_rsp_page[*] upd_rsp_release upd_rsp_status[*] upd_rsp_valid}]
        # 500 - 285.3
        set_output_delay -clock core_clk -max 214.7 [get_ports {host_req_ready scan_out[0] scan_out[1] \
            scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] \
            scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
        # 625 - 285.3
        set_output_delay -clock core_clk -max 339.7 [get_ports {copy_req_dst_page[*] copy_req_id[*] \
            copy_req_line[*] copy_req_src_page[*] copy_req_valid fwd_line[*] fwd_op fwd_page[*] fwd_tag[*] \
            fwd_valid}]
        # 0 - 285.3
        set_output_delay -clock core_clk -min -285.3 [get_ports {copy_req_dst_page[*] copy_req_id[*] \
            copy_req_line[*] copy_req_src_page[*] copy_req_valid fwd_line[*] fwd_op fwd_page[*] fwd_tag[*] \
            fwd_valid host_req_ready meta_req_addr[*] meta_req_valid meta_req_wdata[*] meta_req_write \
            remap_map[*] remap_new_page[*] remap_old_page[*] remap_valid scan_out[0] scan_out[1] scan_out[2] \
            scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] \
            scan_out[11] scan_out[12] scan_out[13] scan_out[14] upd_req_ready upd_rsp_count[*] upd_rsp_page[*] \
            upd_rsp_release upd_rsp_status[*] upd_rsp_valid}]
        # 1250 - 272.5
        set_max_delay -ignore_clock_latency -from [get_ports {cfg_rst_n core_rst_n}] -to [get_ports \
            {s_axi_arready s_axi_awready s_axi_bresp[*] s_axi_bvalid s_axi_rdata[*] s_axi_rresp[*] \
            s_axi_rvalid s_axi_wready scan_out[15]}] 977.5
        # 1250 - 285.3
        set_max_delay -ignore_clock_latency -from [get_ports {cfg_rst_n core_rst_n}] -to [get_ports \
            {copy_req_dst_page[*] copy_req_id[*] copy_req_line[*] copy_req_src_page[*] copy_req_valid \
            fwd_line[*] fwd_op fwd_page[*] fwd_tag[*] fwd_valid host_req_ready meta_req_addr[*] meta_req_valid \
            meta_req_wdata[*] meta_req_write remap_map[*] remap_new_page[*] remap_old_page[*] remap_valid \
            scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] \
            scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] \
            upd_req_ready upd_rsp_count[*] upd_rsp_page[*] upd_rsp_release upd_rsp_status[*] upd_rsp_valid}] \
            964.7
    }
    tt {
        # 1000 + 204.1
        set_input_delay -clock cfg_clk -max 1204.1 [get_ports {s_axi_araddr[*] s_axi_arvalid s_axi_awaddr[*] \
            s_axi_awvalid s_axi_bready s_axi_rready s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid}]
        # 500 + 204.1
        set_input_delay -clock cfg_clk -max 704.1 [get_ports {scan_in[15]}]
        # 0 + 204.1
        set_input_delay -clock cfg_clk -min 204.1 [get_ports {s_axi_araddr[*] s_axi_arvalid s_axi_awaddr[*] \
            s_axi_awvalid s_axi_bready s_axi_rready s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid scan_in[15]}]
        # 0 + 216.1
        set_input_delay -clock core_clk 216.1 [get_ports {test_mode}]
        # 440 + 216.1
        set_input_delay -clock core_clk -max 656.1 [get_ports {meta_req_ready meta_rsp_rdata[*] meta_rsp_valid \
            remap_ack_map[*] remap_ack_valid remap_ready upd_req_map[*] upd_req_op upd_req_page[*] \
            upd_req_valid upd_rsp_ready}]
        # 500 + 216.1
        set_input_delay -clock core_clk -max 716.1 [get_ports {host_req_line[*] host_req_map[*] host_req_op \
            host_req_page[*] host_req_tag[*] host_req_valid scan_en scan_in[0] scan_in[1] scan_in[2] \
            scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] \
            scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
        # 625 + 216.1
        set_input_delay -clock core_clk -max 841.1 [get_ports {copy_done_id[*] copy_done_valid copy_req_ready \
            fwd_ready}]
        # 0 + 216.1
        set_input_delay -clock core_clk -min 216.1 [get_ports {copy_done_id[*] copy_done_valid copy_req_ready \
            fwd_ready host_req_line[*] host_req_map[*] host_req_op host_req_page[*] host_req_tag[*] \
            host_req_valid meta_req_ready meta_rsp_rdata[*] meta_rsp_valid remap_ack_map[*] remap_ack_valid \
            remap_ready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] \
            scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] \
            upd_req_map[*] upd_req_op upd_req_page[*] upd_req_valid upd_rsp_ready}]
        # 1000 - 204.1
        set_output_delay -clock cfg_clk -max 795.9 [get_ports {s_axi_arready s_axi_awready s_axi_bresp[*] \
            s_axi_bvalid s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid s_axi_wready}]
        # 500 - 204.1
        set_output_delay -clock cfg_clk -max 295.9 [get_ports {scan_out[15]}]
        # 0 - 204.1
        set_output_delay -clock cfg_clk -min -204.1 [get_ports {s_axi_arready s_axi_awready s_axi_bresp[*] \
            s_axi_bvalid s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid s_axi_wready scan_out[15]}]
        # 440 - 216.1
        set_output_delay -clock core_clk -max 223.9 [get_ports {meta_req_addr[*] meta_req_valid \
            meta_req_wdata[*] meta_req_write remap_map[*] remap_new_page[*] remap_old_page[*] remap_valid \
            upd_req_ready upd_rsp_count[*] upd_rsp_page[*] upd_rsp_release upd_rsp_status[*] upd_rsp_valid}]
        # 500 - 216.1
        set_output_delay -clock core_clk -max 283.9 [get_ports {host_req_ready scan_out[0] scan_out[1] \
            scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] \
            scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
        # 625 - 216.1
        set_output_delay -clock core_clk -max 408.9 [get_ports {copy_req_dst_page[*] copy_req_id[*] \
            copy_req_line[*] copy_req_src_page[*] copy_req_valid fwd_line[*] fwd_op fwd_page[*] fwd_tag[*] \
            fwd_valid}]
        # 0 - 216.1
        set_output_delay -clock core_clk -min -216.1 [get_ports {copy_req_dst_page[*] copy_req_id[*] \
            copy_req_line[*] copy_req_src_page[*] copy_req_valid fwd_line[*] fwd_op fwd_page[*] fwd_tag[*] \
            fwd_valid host_req_ready meta_req_addr[*] meta_req_valid meta_req_wdata[*] meta_req_write \
            remap_map[*] remap_new_page[*] remap_old_page[*] remap_valid scan_out[0] scan_out[1] scan_out[2] \
            scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] \
            scan_out[11] scan_out[12] scan_out[13] scan_out[14] upd_req_ready upd_rsp_count[*] upd_rsp_page[*] \
            upd_rsp_release upd_rsp_status[*] upd_rsp_valid}]
        # 1250 - 204.1
        set_max_delay -ignore_clock_latency -from [get_ports {cfg_rst_n core_rst_n}] -to [get_ports \
            {s_axi_arready s_axi_awready s_axi_bresp[*] s_axi_bvalid s_axi_rdata[*] s_axi_rresp[*] \
            s_axi_rvalid s_axi_wready scan_out[15]}] 1045.9
        # 1250 - 216.1
        set_max_delay -ignore_clock_latency -from [get_ports {cfg_rst_n core_rst_n}] -to [get_ports \
            {copy_req_dst_page[*] copy_req_id[*] copy_req_line[*] copy_req_src_page[*] copy_req_valid \
            fwd_line[*] fwd_op fwd_page[*] fwd_tag[*] fwd_valid host_req_ready meta_req_addr[*] meta_req_valid \
            meta_req_wdata[*] meta_req_write remap_map[*] remap_new_page[*] remap_old_page[*] remap_valid \
            scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] \
            scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] \
            upd_req_ready upd_rsp_count[*] upd_rsp_page[*] upd_rsp_release upd_rsp_status[*] upd_rsp_valid}] \
            1033.9
    }
    ff {
        # 1000 + 164.2
        set_input_delay -clock cfg_clk -max 1164.2 [get_ports {s_axi_araddr[*] s_axi_arvalid s_axi_awaddr[*] \
            s_axi_awvalid s_axi_bready s_axi_rready s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid}]
        # 500 + 164.2
        set_input_delay -clock cfg_clk -max 664.2 [get_ports {scan_in[15]}]
        # 0 + 164.2
        set_input_delay -clock cfg_clk -min 164.2 [get_ports {s_axi_araddr[*] s_axi_arvalid s_axi_awaddr[*] \
            s_axi_awvalid s_axi_bready s_axi_rready s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid scan_in[15]}]
        # 0 + 177.6
        set_input_delay -clock core_clk 177.6 [get_ports {test_mode}]
        # 440 + 177.6
        set_input_delay -clock core_clk -max 617.6 [get_ports {meta_req_ready meta_rsp_rdata[*] meta_rsp_valid \
            remap_ack_map[*] remap_ack_valid remap_ready upd_req_map[*] upd_req_op upd_req_page[*] \
            upd_req_valid upd_rsp_ready}]
        # 500 + 177.6
        set_input_delay -clock core_clk -max 677.6 [get_ports {host_req_line[*] host_req_map[*] host_req_op \
            host_req_page[*] host_req_tag[*] host_req_valid scan_en scan_in[0] scan_in[1] scan_in[2] \
            scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] \
            scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
        # 625 + 177.6
        set_input_delay -clock core_clk -max 802.6 [get_ports {copy_done_id[*] copy_done_valid copy_req_ready \
            fwd_ready}]
        # 0 + 177.6
        set_input_delay -clock core_clk -min 177.6 [get_ports {copy_done_id[*] copy_done_valid copy_req_ready \
            fwd_ready host_req_line[*] host_req_map[*] host_req_op host_req_page[*] host_req_tag[*] \
            host_req_valid meta_req_ready meta_rsp_rdata[*] meta_rsp_valid remap_ack_map[*] remap_ack_valid \
            remap_ready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] \
            scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] \
            upd_req_map[*] upd_req_op upd_req_page[*] upd_req_valid upd_rsp_ready}]
        # 1000 - 164.2
        set_output_delay -clock cfg_clk -max 835.8 [get_ports {s_axi_arready s_axi_awready s_axi_bresp[*] \
            s_axi_bvalid s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid s_axi_wready}]
        # 500 - 164.2
        set_output_delay -clock cfg_clk -max 335.8 [get_ports {scan_out[15]}]
        # 0 - 164.2
        set_output_delay -clock cfg_clk -min -164.2 [get_ports {s_axi_arready s_axi_awready s_axi_bresp[*] \
            s_axi_bvalid s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid s_axi_wready scan_out[15]}]
        # 440 - 177.6
        set_output_delay -clock core_clk -max 262.4 [get_ports {meta_req_addr[*] meta_req_valid \
            meta_req_wdata[*] meta_req_write remap_map[*] remap_new_page[*] remap_old_page[*] remap_valid \
            upd_req_ready upd_rsp_count[*] upd_rsp_page[*] upd_rsp_release upd_rsp_status[*] upd_rsp_valid}]
        # 500 - 177.6
        set_output_delay -clock core_clk -max 322.4 [get_ports {host_req_ready scan_out[0] scan_out[1] \
            scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] \
            scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
        # 625 - 177.6
        set_output_delay -clock core_clk -max 447.4 [get_ports {copy_req_dst_page[*] copy_req_id[*] \
            copy_req_line[*] copy_req_src_page[*] copy_req_valid fwd_line[*] fwd_op fwd_page[*] fwd_tag[*] \
            fwd_valid}]
        # 0 - 177.6
        set_output_delay -clock core_clk -min -177.6 [get_ports {copy_req_dst_page[*] copy_req_id[*] \
            copy_req_line[*] copy_req_src_page[*] copy_req_valid fwd_line[*] fwd_op fwd_page[*] fwd_tag[*] \
            fwd_valid host_req_ready meta_req_addr[*] meta_req_valid meta_req_wdata[*] meta_req_write \
            remap_map[*] remap_new_page[*] remap_old_page[*] remap_valid scan_out[0] scan_out[1] scan_out[2] \
            scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] \
            scan_out[11] scan_out[12] scan_out[13] scan_out[14] upd_req_ready upd_rsp_count[*] upd_rsp_page[*] \
            upd_rsp_release upd_rsp_status[*] upd_rsp_valid}]
        # 1250 - 164.2
        set_max_delay -ignore_clock_latency -from [get_ports {cfg_rst_n core_rst_n}] -to [get_ports \
            {s_axi_arready s_axi_awready s_axi_bresp[*] s_axi_bvalid s_axi_rdata[*] s_axi_rresp[*] \
            s_axi_rvalid s_axi_wready scan_out[15]}] 1085.8
        # 1250 - 177.6
        set_max_delay -ignore_clock_latency -from [get_ports {cfg_rst_n core_rst_n}] -to [get_ports \
            {copy_req_dst_page[*] copy_req_id[*] copy_req_line[*] copy_req_src_page[*] copy_req_valid \
            fwd_line[*] fwd_op fwd_page[*] fwd_tag[*] fwd_valid host_req_ready meta_req_addr[*] meta_req_valid \
            meta_req_wdata[*] meta_req_write remap_map[*] remap_new_page[*] remap_old_page[*] remap_valid \
            scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] \
            scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] \
            upd_req_ready upd_rsp_count[*] upd_rsp_page[*] upd_rsp_release upd_rsp_status[*] upd_rsp_valid}] \
            1072.4
    }
}
