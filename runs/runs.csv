run,stage,mode,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
first_flow,4_place,func,66.9,0.0,-2.2,0.099,not routed,31396,94578,ideal clocks; hold waits for the tree
first_flow,5_cts,func,49.8,0.0,10.0,,not routed,31654,99113,trial tree; core_clk 311 to 340 ps at SS
first_flow,5_cts,shift,4731.5,0.0,10.0,,not routed,31654,99113,both clocks 10 ns
rtl_fixes,4_place,func,73.8,0.0,-2.0,0.099,not routed,31400,94269,ideal clocks; hold waits for the tree
rtl_fixes,5_cts,func,67.5,0.0,9.0,,not routed,31663,98269,trial tree; core_clk 301 to 339 ps at SS
rtl_fixes,5_cts,shift,4706.1,0.0,9.0,,not routed,31663,98269,both clocks 10 ns
fewer_registers,4_place,func,84.6,0.0,-3.8,0.099,not routed,30226,85410,ideal clocks; hold waits for the tree
fewer_registers,5_cts,func,60.6,0.0,10.0,,not routed,30425,88665,trial tree; core_clk 309 to 336 ps at SS
fewer_registers,5_cts,shift,4706.7,0.0,10.0,,not routed,30425,88665,both clocks 10 ns
clock_gates,4_place,func,94.6,0.0,-12.1,,not routed,28840,68545,ideal clocks; 912 clock gates from synthesis
clock_gates,5_cts,func,6.9,0.0,9.5,,not routed,30349,82793,memories on the nearest ungated leaf's parent net; core_clk 328 to 443 ps at SS
clock_gates,5_cts,shift,4695.2,0.0,9.5,,not routed,30349,82793,both clocks 10 ns
clock_gates_memory_taps,5_cts,func,26.6,0.0,9.3,,not routed,30020,79219,memories tapped by arrival; core_clk 312 to 360 ps at SS
clock_gates_memory_taps,5_cts,shift,4698.7,0.0,9.3,,not routed,30020,79219,both clocks 10 ns
first_route,6_1_global,func,23.5,0.0,10.0,279 tracks,not routed,31816,99197,flow floorplan; global-route estimates after repair; over the reserve with free tracks
first_route,6_route,func,,,,279 tracks,471,31816,99197,flow floorplan with the free list raised 16 nm; markers only at pin rows; shorts stop extraction
floorplan_fixes,6_1_global,func,-18.6,-21.4,-5.6,1491 tracks,not routed,30245,84576,free list upright and pins off strap stacks (scratch copy); clock-gate netlist
floorplan_fixes,7_finish,func,36.4,0.0,0.3,1491 tracks,0,30245,84576,extracted; 16 slew misses
floorplan_fixes,7_finish,shift,4758.8,0.0,0.3,1491 tracks,0,30245,84576,extracted
floorplan_fixes,8_eco,func,50.9,0.0,9.9,,0,30453,87198,extracted; slew repaired; 2596 hold buffers to the 10 ps margin
floorplan_fixes,8_eco,shift,4758.7,0.0,9.9,,0,30453,87198,extracted
first_routed,6_1_global,func,17.6,0.0,10.0,744 tracks,not routed,30099,82559,floorplan with the four changes; global-route estimates after repair; over the reserve with free tracks
first_routed,7_finish,func,71.6,0.0,5.7,744 tracks,0,30099,82559,extracted; no slew or load violation
first_routed,7_finish,shift,4733.7,0.0,5.7,744 tracks,0,30099,82559,extracted
first_routed,8_eco,func,71.6,0.0,9.1,,0,30149,83195,extracted; ECO hold margin 5 ps (634 buffers)
first_routed,8_eco,shift,4733.7,0.0,9.1,,0,30149,83195,extracted
closure_base,5_cts,func,30.8,0.0,10.0,,not routed,29813,80046,flow of commit 4575ac0 rebuilt; tree 331.6 to 363.7 ps at SS; 9747 hold buffers
closure,6_1_global,func,46.6,0.0,10.1,5 tracks,not routed,,,row channels; host port below the banks; 1 track over before repair
closure,7_finish,func,31.5,0.0,3.4,5 tracks,0,29259,73841,extracted
closure,8_eco,func,31.5,0.0,9.9,,0,29270,73989,extracted; core_clk 267.0 to 335.5 ps at SS (skew 68.5 with the memories' 20 ps lead)
closure,8_eco,shift,4738.5,0.0,9.9,,0,29270,73989,extracted
frozen,5_cts,func,,,,,not routed,,72976,RTL of commit 8577caa; flow of commit 34161d3; 3539 hold buffers
frozen,6_1_global,func,60.0,0.0,10.0,6 tracks,not routed,,,repair on the global routes
frozen,8_eco,func,69.1,0.0,9.6,,0,29384,74552,extracted; core_clk 268.3 to 333.2 ps at SS (skew 64.9); SLVT 11.4%
frozen,8_eco,shift,4740.1,0.0,9.6,,0,29384,74552,extracted
mesh_trial,5_cts,func,,,,,not routed,,73389,RTL of commit 8577caa; flow of commit 11fd709 with an M8 mesh (taken out again); 3971 hold buffers
mesh_trial,6_1_global,func,,,,20 tracks,not routed,,,repair on the global routes
mesh_trial,8_eco,func,70.5,0.0,9.5,,0,29396,74892,extracted; core_clk 275.5 to 335.3 ps at SS (skew 59.8); grid cut rails off (PSM-0069)
mesh_trial,8_eco,shift,4738.7,0.0,9.5,,0,29396,74892,extracted
grid_trial_g2,6_1_global,func,81.3,0.0,28.7,8 tracks,not routed,,,flow of commit 0ce7208 (M8/M9 grid); repair on the global routes; 3857 hold buffers after the tree
grid_trial_g2,8_eco,func,72.7,0.0,10.2,,0,29360,74141,extracted; core_clk 289.0 to 348.1 ps at SS (skew 59.1); signoff --only grid lvs drc routing ir passed (VDD 1.98% VSS 2.40%)
release_1_1,6_1_global,func,77.1,0.0,29.6,7 tracks,not routed,,,flow of commit b2af180 (M8/M9 grid; memory taps searched farther; 60 um leaf clusters); repair on the global routes
release_1_1,8_eco,func,81.2,0.0,10.3,,0,29366,73897,extracted; core_clk 273.2 to 338.8 ps at SS (skew 65.7); 3154 hold buffers inserted by the tree stage
release_1_1,8_eco,shift,4758.9,0.0,10.3,,0,29366,73897,extracted
release_1_2,8_eco,func,81.1,0.0,9.5,,0,29377,73982,copy interval ECO (eco/copy_interval.tcl) on release 1.1's final database; commit 5dd55aa; 85 cells added (70 hand-written; 4 slew and 11 hold buffers); extracted
release_1_2,8_eco,shift,4758.8,0.0,9.5,,0,29377,73982,extracted
release_1_3,6_1_global,func,105.6,0.0,28.1,3 tracks,not routed,,,flow of commit 855dbd5 (copy interval in the RTL; spares; release 1.3 grid; crossings at 30 ps hold uncertainty; setup margin 100 ps; pins from flow/pins.csv); repair on the global routes; routed again whole
release_1_3,8_eco,func,102.6,0.0,10.0,,0,29412,75521,extracted; flow's reports; sign-off +115.4 ps setup SS and +9.5 ps hold FF; core_clk 275.7 to 338.8 ps at SS (skew 63.1); 1224 spare cells
release_1_3,8_eco,shift,4775.4,0.0,10.0,,0,29412,75521,extracted
release_1_4,8_eco,func,102.6,0.0,10.0,,0,29412,75521,ECO stage of commit 4122d08 on release 1.3's final database (equal to release 1.3); 18 spares wired and 38 nets routed; extracted; flow's reports; sign-off +115.4 ps setup SS and +9.5 ps hold FF; new crossing's hold 30.4 ps at FF in the views
release_1_4,8_eco,shift,4775.4,0.0,10.0,,0,29412,75521,extracted
release_1_5,6_1_global,func,75.6,0.0,-1.2,0,not routed,,,release commit 19c990a; repair on global routes at the 86 ps aim with -few_cells and -hold_missed_only; global route 0 tracks over the adjusted capacity; flow's report
release_1_5,6_2_recover,func,75.4,0.0,-0.8,0,not routed,,,recovery stage: 3321 cells to LVT and 4595 one size down; SLVT 7.0% to 2.4%; incremental route 0 tracks over; flow's report
release_1_5,8_eco,func,84.5,0.0,4.8,,0,29088,72644,extracted; flow's reports; SLVT 1.9%; 1843 hold buffers; sign-off +89.6 ps setup SS and +2.5 ps hold FF; crossings' hold at FF 29.5 and 30.2 ps in the views
release_1_5,8_eco,shift,4755.2,0.0,4.8,,0,29088,72644,extracted
trial_1_6,4_place,func,45.9,0.0,,,not routed,,,release 1.5's RTL and flow at 1.176 ns (commit 4a8ec3b; placement rebuilt at 4 threads); ideal clocks; 97 ends under the 86 ps aim (scripts/setup_classes.tcl)
trial_1_6,6_1_global,func,20.8,0.0,,77,not routed,,,few-cells repair on global routes; 471 ends under the aim; worst remap_ack_map to the remap table's ahead counts; flow.sdc read +25.3
try_1_6_area_price,6_1_global,func,21.7,0.0,,29,not routed,,,set_opt_config -area_per_period 10 in every repair stage; 540 ends under the aim; not kept
try_1_6_stock_gr,6_1_global,func,53.0,0.0,,3,not routed,,,stock repair on global routes on the trial's tree; 40 ends under the aim all remap_ack_map to ahead; 11170 cells resized; SLVT 18.5%
release_1_6,6_1_global,func,86.9,0.0,0.6,4,not routed,,,stock repair on global routes with the remap table's RTL change; 0 ends under the aim (func); flow.sdc figures
release_1_6,6_2_recover,func,82.7,0.0,4.8,3,not routed,,,recovery: SLVT 16.5% to 3.2%; incremental route 3 tracks over; flow's report
release_1_6,8_eco,func,90.0,0.0,7.0,,0,,72628,extracted; last stage margins 90 and 7 ps; SLVT 2.49%; 2256 hold buffers; sign-off +97.7 ps setup SS and +3.6 ps hold FF; crossings 27.9 and 40.8 ps at FF
release_1_6,8_eco,shift,4593.6,0.0,7.0,,0,,72628,extracted
