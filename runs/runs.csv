run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,std_cells,std_cell_area_um2,note
synth_agr32,9499328,synthesis,,,,,,40233,423377,AGREEMENTS 32
synth_agr28,9499328,synthesis,,,,,,38578,404431,AGREEMENTS 28
synth_agr26,9499328,synthesis,,,,,,37466,394475,AGREEMENTS 26
synth_agr25,9499328,synthesis,,,,,,36883,388412,AGREEMENTS 25 chosen; banned-class changes 5.51%
place_2_first_complete,a2873c8 (record),global placement,-9.152,-5542.9,,,,,554178,32-agreement netlist; density 64 to 72%; lite_clk +9.586 rx_clk +7.045
synth_1_noabc,4e5fea8,global placement,-2.145,-377.7,,,,54170,523418,delay-mapping synthesis; placed area 523418 um2
route_trial_1,4e5fea8,trial global route,-3.75,-2515.2,,137819,,54170,523418,route usage 103.4%; reproduced at ba170a0
place_3_scan_ready_outline,ba170a0 (outline change),trial global route,-1.740,-620.0,,109036,,54170,542736,outline from the scan-ready netlist; 53.8% of rows; route usage 93.6%; 3 regions above 60%
place_4_density,3347483,trial global route,-6.218,-3142.9,,129523,,36883,,stock synthesis script at density 0.55; route usage 98.7%
place_4_density,3347483,trial global route,-1.847,-226.0,,103199,,54170,,density 0.70; route usage 86.5%
place_4_density,3347483,trial global route,-0.740,-56.9,,109847,,54170,,density 0.80; route usage 85.1%; 4 regions above 60%
place_4_density,3347483,global placement,-2.496,-649.5,,,,54170,,routability-driven at 0.70; global route stopped with GRT-0229
place_4_density,3347483,global placement,,,,,,54170,,soft blockages at 50% over pockets and streets; legalization failed (DPL-0036)
place_5_reorder_rework,96d50e8,global placement,-0.652,-9.40,,,,53770,416231,reworked reorder core on the mapped-netlist outline; 80 of 10106 endpoints failing
flow_1_stages,62a53fa,detailed route (stopped),-1.864,-34.3,0.100,167746,,54170,,stages after placement on the ba170a0 netlist; GRT usage 110.8%; 1118 antenna nets; detailed route stopped in its first iteration
place_6_freeze,bb892f8,placement,-1.225,-65.1,,,,53933,,freeze RTL without the placement setup repair
place_6_freeze,55697c4,placement,-0.334,-0.96,,,,53933,544315,freeze RTL with setup repair in the global placement stage; CI clean clone; 2 regions above 60%
place_6_freeze,bb892f8,global route,-1.560,-18.5,0.095,164280,,53933,,"after the tree (setup from placement estimate, hold at ff); GRT usage 105.8%"
place_6_freeze,55697c4,global route,-1.546,-19.0,0.095,164283,,53933,,repaired placement; tree and GRT on the CI build; GRT usage 105.7%
place_7_street,55697c4,trial global route,-0.334,-0.96,,141808,,53933,,freeze placement with equal centre streets; route usage 100.9%
place_7_street,56f0c23,trial global route,-0.357,-1.56,,135022,,53933,,B-C street 113 um tall; route usage 100.2%
route_1_capacity,55697c4,global route,,,,138587,,53933,,layer adjustment 0.1 after the tree; usage 97.0%
route_1_capacity,55697c4,global route,,,,111920,,53933,,layer adjustment 0.0 after the tree; usage 87.3%; met4 at 56%
route_1_capacity,55697c4,trial global route,-0.456,-7.03,,159379,,53933,,two rows of SRAMs; usage 105.7%; spanning length 4.056 m against 3.900 m
flow_2_first_pass,55697c4,GDS and sign-off,-12.702,-3980,-1.452,164283,231461,62845,605140,first whole sign-off run; 988881 router violations after 3 iterations; 929 antenna nets; 934 LVS shorts; IR 0.115% (estimate)
route_2_table_reads,1be2e21,trial global route,-0.186,-1.38,,48535,,49603,521360,fewer table reads; spanning length 3.173 m; route usage 79.7%
route_2_table_reads,1be2e21,global route,-0.769,-3.65,0.087,73670,,49603,604512,"after the tree (setup from placement estimate, hold at ff); GRT usage 86.8%"
route_2_table_reads,1be2e21,global route,-0.075,-0.09,0.100,69423,,49603,585776,"tree without insertion-delay balancing of the gates; 1,065 hold buffers (2,614 before); GRT usage 85.5%"
route_3_floorplan_trials,1be2e21,trial global route,-0.053,-0.14,,44814,,49603,,west strip 100 um; usage 79.9%; spanning length 3.101 m
route_3_floorplan_trials,1be2e21,global route,-0.015,-0.02,0.097,63558,,49603,,"west strip 100 um, after the tree; usage 85.2%"
route_3_floorplan_trials,1be2e21,trial global route,-0.483,-2.11,,27131,,49603,,SRAM rows at the core edges and a band (one-off script); usage 73.4%; breaks the 40 um face rule
route_3_floorplan_trials,1be2e21,trial global route,-0.323,-0.53,,39692,,49603,,SRAM rows with band SRAMs against alternate rows (one-off script); usage 77.0%
route_3_floorplan_trials,1be2e21,trial global route,-0.131,-1.63,,53529,,49603,,SRAM rows 42 um off the core edges (one-off script); usage 81.5%
route_3_floorplan_trials,1be2e21,trial global route,-0.554,-0.81,,21133,,49603,,"first SRAM-row arrangement with the banks' read pins moved to their band face (netlist edited for the estimate, not functional); usage 71.2%"
route_4_rows,,trial global route,-0.60,-2.26,,24403,,51349,411970,"SRAM rows, single-port descriptor banks, port 1 tied outside the wrapper (intermediate RTL, not committed); usage 73.8%"
route_4_rows,,trial global route,-0.27,-28.68,,22601,,50466,408349,"single-port wrapper, a tie cell for each load (intermediate RTL, not committed); usage 73.4%"
route_4_rows,,trial global route,-0.30,-6.20,,21321,,50466,408349,"channels held to 30% in global placement (intermediate RTL, not committed); usage 72.2%"
route_4_rows,c028cf7,trial global route,-0.08,-0.32,,19518,,51060,410381,"write stage, any-full read hold, split results registered, channels held to 50%; usage 71.2%"
route_4_rows,c028cf7,global route,-0.364,-1.17,0.097,29027,,51060,410381,"after the balanced tree, channels held to 30%, 100 congestion iterations; usage 77.6%"
route_4_rows,c028cf7,trial global route,-0.22,-14.22,,39506,,51060,410381,"F and C swapped; usage 80.9%; not kept"
route_4_rows,c028cf7,global route,-1.247,-6.62,0.095,28321,,51060,410381,"after the balanced tree, channels held to 50% (settings), 100 congestion iterations; usage 78.2%"
route_4_rows,c028cf7,trial global route,-0.20,-0.39,,24884,,51060,410381,"B 100 um further east; usage 75.8%; not kept"
route_4_rows,c028cf7,trial global route,-2.76,-5.08,,27807,,51060,410381,"B 200 um further east; usage 76.6%; not kept"
route_5_row_route,c028cf7,GDS and sign-off,-9.741,-2988,-2.531,28321,31326,59198,593867,"flow of 19291ef on the databases of route_4_rows; 100421 router violations after 4 iterations; 979 antenna nets; 1003 LVS shorts; IR 0.122% (estimate)"
route_5_row_route,c028cf7,trial global route,-0.28,-6.11,,13297,,51060,410381,"streets beside F and B held to 45%; open block between B and C 73.7%, streets around C 72 to 76%; usage 70.7%; not kept"
route_5_row_route,c028cf7,global route,-2.242,-176.36,0.098,66673,,51060,410381,"streets held to 45%, after the tree; 2507 hold buffers; usage 85.3%; not kept"
route_5_row_route,c028cf7,trial global route,,,,,,51060,410381,"streets held to 40%; global route stopped with GRT-0229"
route_5_row_route,c028cf7,clock tree,-2.174,-64.99,0.097,,,51060,410381,"a clock-gate copy for each register cluster of 150 um (421 copies); 2013 hold buffers; not kept"
handoff_1_views,c028cf7,hand-off views,,,,,,59198,593867,"views of the route_5_row_route database with the views script of 8cbd989; clock-port driving cell cleared; Liberty against flat timing at ss_100C_1v60: outputs -0.020 to +0.161 ns, input setup +0.088 to +2.374 ns (estimate)"
synth_2_port_gates,2f3f6c4,synthesis,,,,,,49416,398844,"main before the change; 56 of 367 clock gates enabled from input ports; banned-class changes 1.55%"
synth_2_port_gates,40f14b7,synthesis,,,,,,49703,399393,"3 of 366 clock gates enabled from input ports (release sequencer, desc_tready); banned-class changes 1.66%"
route_6_two_ports,c028cf7,clock tree,-1.090,-9.02,0.098,,,58350,585216,"placement of route_4_rows, tree without dummy loads: 1880 tree cells (46809 um2) against 2679 (54991 um2); 653 hold insertions; kept"
route_6_two_ports,c028cf7,trial global route,0.031,,,18684,,54365,513692,"pin keep-outs, port buffers, tree without dummy loads; placement figures"
route_6_two_ports,c028cf7,clock tree,-0.416,-7.49,0.099,,,58528,585076,"pin keep-outs, port buffers, tree without dummy loads; 2287 hold insertions"
route_6_two_ports,c028cf7,global route,,,,27678,,58528,585076,"pin keep-outs, port buffers, tree without dummy loads; after the tree; usage 78.1%"
route_6_two_ports,9b3dfd0,trial global route,-0.128,-0.43,,20881,,52271,496431,"two-port banks, write strips of 14.6 and 15.0 um, and the flow changes; placement figures"
route_6_two_ports,9b3dfd0,clock tree,-0.297,-0.90,0.100,,,56166,564908,"2049 hold insertions"
route_6_two_ports,9b3dfd0,global route,,,,29431,,56166,564908,"after the tree; usage 77.3%; 18410 of the overflow over the SRAMs"
route_6_two_ports,56091f0,trial global route,-0.396,-25.80,,40206,,52998,500571,"F and C swapped, write registers at the channel mouths, AXI4-Lite read pins between S1 and D2; not kept"
route_6_two_ports,7120173,trial global route,-2.150,-35.72,,42308,,57014,522464,"current netlist (52668 cells synthesized); F back at the west end; placement figures"
route_6_two_ports,7120173,clock tree,-2.006,-25.10,0.098,,,60866,590857,"1009 hold insertions"
route_6_two_ports,7120173,global route,,,,56044,,60866,590857,"after the tree; usage 85.7%"
route_6_two_ports,7120173,trial global route,-1.933,-31.69,,,,,,"without the write-register move; trial route stopped with GRT-0228"
place_8_fragment_reads,b19b9a0,placement,-2.150,-35.72,,,,52659,414220,"main with the two-port floorplan; worst path the walk's decision through the fragment match to addr1[4] of F; 35 endpoints"
place_8_fragment_reads,9bd4861,placement,-0.256,-7.43,,,,52828,416724,"fragment 0 from the slot entry, match from the stage register; 80 endpoints, the walk's late word into the release queue and the store's selects"
place_8_fragment_reads,a7a9c7d,placement,-0.059,-0.42,,,,52757,416248,"release queue slots and head bit off the late word; 21 endpoints, defrag update register into the engine's walk-queue entries"
route_6_two_ports,35ada57,trial global route,-0.059,-0.42,,39333,,56191,518416,"current netlist with the fragment reads from registers (52766 cells synthesized); placement figures"
route_6_two_ports,35ada57,clock tree,-0.484,-7.74,0.081,,,59863,584239,"1842 hold insertions"
eco_1_trial,c028cf7,ECO to GDS and sign-off,-6.838,-5460,-2.552,,80012,59607,611806,"first pass of the same stages, without the frozen route's layer adjustment; 293161 router violations after 1 iteration; 856 antenna nets; 707 LVS shorts; not kept"
eco_1_trial,c028cf7,ECO to GDS and sign-off,-7.404,-5850,-2.587,,81412,59607,611802,"kit-update ECO on the routed database of route_5_row_route, 1 route iteration; 766 banned replaced, 2864 changes (4.84%); 294794 router violations; 838 antenna nets; 716 LVS shorts"
route_6_two_ports,35ada57,global route,,,,50530,,59863,584239,"after the tree; usage 84.5%"
cts_1_port_registers,71a1e13,clock tree,-0.555,,0.081,,,60211,584737,"trial tree of clkbuf_4 and clkbuf_8 only; 1278 hold insertions; mean latency 6.3 ns; not kept"
cts_1_port_registers,71a1e13,clock tree,-0.400,-4.73,0.100,,,59927,584780,"rx_clk balanced, 7 port branches lengthened, shift-mode hold stage (19 buffers); placement of release_1_signoff"
cts_1_port_registers,71a1e13,global route,,,,50856,,59927,584780,"after the tree"
cts_1_port_registers,71a1e13,detailed route and extraction,-12.269,-3336,-1.448,,,,,"one iteration; signoff --only slack,clocks,electrical; core_clk port skew 0.527 ns (1.119 in release_1_signoff)"
release_1_signoff,1bb9e0a,clock tree,-0.484,-7.74,0.081,,,59863,584239,"clean-checkout make signoff at 8 threads, netlist of 35ada57 (52757 cells); repeats route_6_two_ports"
release_1_signoff,1bb9e0a,global route,,,,50530,,59863,584239,"after the tree; usage 84.5%"
release_1_signoff,1bb9e0a,route to GDS and sign-off,-10.948,-2458,-0.812,,59018,59863,584239,"one route iteration, 258591 router violations; 924 antenna nets; 868 LVS shorts; SIGNOFF FAIL (structure, record) with 8 checks open"
synth_3_constants,aa240a2,synthesis,,,,,,51715,410643,"SYNTH_OPT_HIER: 10312 flops instead of 10460, none with a tied D; signoff --only rtl on the scan netlist passes (24 points on random runs, no difference)"
cts_1_port_registers,99b6d69,clock tree,-0.399,-4.14,0.065,,,,,"sink clusters of 10 sinks and 60 um on the placement of release_1_signoff; 1651 clock pins over 150 ps at ss (1639 with the defaults); 2004 hold insertions; not kept"
route_7_adjustment,99b6d69,global route,,,,32508,,59927,584780,"adjustment 0.1 after the tree of cts_1_port_registers; usage 77.2%; not kept"
route_7_adjustment,99b6d69,global route,,,,15401,,59927,584780,"adjustment 0.0; usage 68.9%; 12321 of the overflow over the SRAMs from 949 nets whose units sit on both sides of F and B; not kept"
signoff_2_clean_checkout,aa240a2,clock tree,-0.423,-4.97,0.091,,,,,"clean-checkout make signoff at 8 threads, netlist of aa240a2 (51706 cells); 2361 hold insertions; shift stage 18 buffers"
signoff_2_clean_checkout,aa240a2,global route,,,,48312,,59597,584935,"after the tree; usage 83.9%"
signoff_2_clean_checkout,aa240a2,route to GDS and sign-off,-10.102,-3363,-3.945,,55075,59597,584935,"one route iteration, 246203 router violations; 941 antenna nets; 976 LVS shorts; rtl passes; SIGNOFF OPEN with 21 checks passed after --record; the ECO stopped in legalization (DPL-0036)"
signoff_2_clean_checkout,329fb08,detailed route and extraction,-8.951,-2636,-1.658,48289,,,,"placement of the aa240a2 run with the lengthening fix; one iteration, 245891 router violations; signoff --only slack,clocks,electrical; core_clk port skew 2.062 ns (3.017 without the fix)"
route_7_adjustment,208b337,global route,,,,36618,,,,"after the tree of the lengthening fix; adjustment 0.2 on met1 and met2, 0.1 on met3, 0.0 on met4; usage 79.0%, met4 at 56%; 20586 of the overflow on met1 and met3; not kept"
area_1_growth,f436a85,placement,-0.359,-29.10,,,,54246,537069,"trial edits not committed: global placer's resizer changes not kept (-keep_resize_below_overflow 0); 3625 buffers against 5749; not kept"
area_1_growth,f436a85,clock tree,-0.220,-1.89,0.000,,,58180,605517,"same trial with hold margin 0.0 at the tree: 2092 hold delay cells against 2247; stopped before the global route; not kept"
area_1_growth,76864de,clock tree,-0.486,-31.19,0.089,,,,,"placement of signoff_3_clean_checkout; trial edit not committed: leaf clusters on clkbuf_8 (283 clkbuf_8, 1626 clkbuf_16); 1652 clock pins over 150 ps at ss (1651); not kept"
signoff_3_clean_checkout,cd9a250,clock tree,-0.423,-4.97,0.091,,,59486,583790,"clean-checkout make signoff at 8 threads, netlist of aa240a2 with the lengthening fix of 329fb08; 2268 hold insertions; shift stage 13 buffers"
signoff_3_clean_checkout,cd9a250,global route,,,,48289,,59499,583920,"after the tree; usage 84.1%"
signoff_3_clean_checkout,cd9a250,route to GDS and sign-off,-8.951,-2636,-1.658,,55501,59499,583920,"one route iteration, 245891 router violations; 951 antenna nets; 975 LVS shorts; port skew 2.062 ns, clock slew 1490.9 ps; SIGNOFF OPEN with 21 checks passed after --record"
signoff_3_clean_checkout,cd9a250,ECO to GDS and sign-off,-6.302,-3500,-1.826,,122588,60265,607017,"worst setup is output setup (core_clk -5.164); 766 added, 2953 resized (6.25%), 0 banned left; second legalization placed every cell; 480677 router violations after 1 iteration; 792 antenna nets; 938 LVS shorts; SIGNOFF OPEN with 22 checks passed after --record"
wire_1_by_class,cd9a250,clock tree,,,,,,,,"measurement on the databases of signoff_3_clean_checkout: spanning 3.043 m placed, 3.345 m after the tree (68% of the derated 4.89 m); clock 0.413 m"
synth_4_stock_mapping,091aadd,trial global route,-2.730,-359.03,,32319,,40698,517699,"stock synthesis script (36237 cells); cells without taps, area with taps; trial route 32319 at 75.17% against 33786 at 77.39% for the placement of signoff_3_clean_checkout; spanning 2.894 against 3.043 m; not kept"
cts_2_tree_sizing,d9cca2f,global route,-0.180,-0.204,,44413,,,564800,"on the placement of signoff_3_clean_checkout; setup and area after the tree and its repair (area with taps); 769 hold cells against 2268; tree 23853 um2 against 45332; core_clk mean arrival 4.09 ns against 5.47; usage 82.75%; kept"
place_10_unit_seeds,ac1fa2c,trial global route,-0.166,-3.30,,44892,,55384,531945,"unit seeds in global.tcl on the pdn.odb of signoff_3_clean_checkout, spec plan, cells spread by rank at the placer's default density penalty: seeds lost; usage 80.70%; lite_clk -1.554 at placement; not kept"
place_10_unit_seeds,ac1fa2c,trial global route,-0.239,-4.33,,35758,,55206,530067,"spec plan, seeds scaled at density 2.0 with initial density penalty 1.6e-2; the defragmentation unit moved from the gap between F and B to the open block; usage 78.39%; spanning 2.989 m; not kept"
place_10_unit_seeds,ac1fa2c,trial global route,-0.344,-1.10,,34948,,55216,529962,"defragmentation unit and release sequencer seeded in the open block; usage 77.85% against 33786 at 77.39% for the placement of signoff_3_clean_checkout; spanning 2.975 against 3.043 m; cells without taps, area with taps"
place_10_unit_seeds,ac1fa2c,clock tree,-0.262,-2.41,0.096,,,58883,576804,"same placement; 1819 hold insertions against 2234; not kept"
place_10_unit_seeds,ac1fa2c,global route,,,,45232,,58894,576915,"after the tree; usage 83.21% against 48289 at 84.06%; setup on the overflowing route -23.257 ns against -9.831; not kept"
place_9_table_array,bc73cf0,global route,-0.956,-5.446,0.100,143790,,,,"agreement table as an array east of B; slack and hold after the tree (placement parasitics); route usage 103.6%, 48289 on cd9a250; not kept"
place_9_table_array,1bcde8a,global route,-0.303,-0.863,0.099,144597,,,,"address in a strip under B, the rest in the array east of B; slack and hold after the tree (placement parasitics); route usage 103.5%; not kept"
place_10_unit_seeds,ea73aa0,global route,-0.338,-0.344,,53909,,,,"east seeds with the tree stage of d9cca2f; setup after the tree; 526 hold cells; usage 83.94%; six threads; not kept"
signoff_4_clean_checkout,39030b3,clock tree,-0.180,-0.204,0.094,,,,,"clean-checkout make signoff at 8 threads, netlist and placement of cd9a250 with the tree stage of d9cca2f; 769 hold insertions; tree 23853 um2"
signoff_4_clean_checkout,39030b3,global route,,,,44413,,,,"after the tree; usage 82.75%"
signoff_4_clean_checkout,39030b3,route to GDS and sign-off,-13.410,-2598,-1.624,,51492,58430,546510,"one route iteration, 229442 router violations; 938 antenna nets; 962 LVS shorts; port skew 1.934 ns, clock slew 1894.9 ps on 2554 pins; SIGNOFF OPEN with 21 checks passed after --record"
signoff_4_clean_checkout,39030b3,ECO to GDS and sign-off,-9.986,-2549,-1.219,,100821,59425,568820,"output setup -6.761 ns; 995 added, 2474 resized (5.94%), 0 banned left; second legalization placed every cell; 417103 router violations after 1 iteration; 831 antenna nets; 968 LVS shorts; SIGNOFF OPEN with 22 checks passed after --record"
arch_1_queue_memory,568adc6,global route,-0.408,-4.818,0.090,32842,,50807,392421,"update-queue metadata in spare rows of D2 behind a four-entry head cache; setup and hold after the tree (placement parasitics); 806 hold cells; usage 77.97%, 44413 at 82.75% on 39030b3; trial route 26794; eight threads; not integrated"
arch_1_queue_memory,e9dd1b6,global route,-0.906,-10.796,0.097,44963,,50758,392716,"update-queue words copied into D1 and D3, row selected by index bit 1 in front of the macro; setup and hold after the tree (placement parasitics); 611 hold cells; usage 80.04%; eight threads; not kept"
arch_1_queue_memory,9901a28,global route,-0.823,-33.948,0.094,43617,,50875,393865,"as the D1 and D3 copy with the queue's row registered beside D1 and D3; 607 hold cells; usage 80.79%; eight threads; not kept"
arch_1_queue_memory,77b79d0,global route,-0.330,-0.647,0.083,37487,,50904,394214,"update-queue words copied into D0 and D1, request and row registered beside each bank, fetch never refused; setup and hold after the tree (placement parasitics); 795 hold cells; usage 78.59%; trial route 31922; eight threads; not integrated"
place_11_routability,d83915b,global route,-1.884,-6.609,0.092,61692,,50904,394214,"routability_driven true (RUDY estimate), cells inflated 26.64%; setup and hold after the tree (placement parasitics); 886 hold cells; usage 87.76%; spanning after the tree 3.567 m; 912 nets inside an SRAM; three threads; not kept"
place_11_routability,d83915b,global placement,,,,,,50904,394214,"routability_driven and routability_use_grt true: the FastRoute estimate needed target density 1.155 against 0.99 and reverted, then signal 8 in the timing-driven repair (dpl pointOffMacro); three threads; not kept"
place_11_routability,d83915b,global route,-0.330,-0.647,0.083,37487,,50904,394214,"repeat of the eight-thread run of 77b79d0 at four threads: every figure equal; 646 nets inside an SRAM, 0.254 m of guide inside (779 and 0.300 m on 39030b3)"
signoff_5_clean_checkout,d83915b,clock tree,-0.330,-0.647,0.083,,,,,"clean-checkout make signoff at 8 threads, update-queue words in D0 and D1 (77b79d0); 795 hold insertions; tree 2611 cells, 22883 um2"
signoff_5_clean_checkout,d83915b,global route,,,,37487,,,,"after the tree; usage 78.59%; 646 nets inside an SRAM"
signoff_5_clean_checkout,d83915b,route to GDS and sign-off,-9.574,-3493,-1.728,,43930,58191,525139,"one route iteration, 208566 router violations; 949 antenna nets; 979 LVS shorts; output setup -4.201 ns; port skew 0.518 ns (1 over), rx_clk 0.419 ns, clock slew 542.8 ps on 1911 pins; equiv and rtl pass; SIGNOFF OPEN with 21 checks passed after --record"
signoff_5_clean_checkout,d83915b,ECO to GDS and sign-off,-10.969,-11830,-0.463,,89495,58965,544746,"output setup -2.762 ns; 774 added, 2321 resized (5.32%), 0 of 761 banned left; second legalization placed every cell; 351186 router violations after 1 iteration; 790 antenna nets; 913 LVS shorts; func hold met at ss; SIGNOFF OPEN with 22 checks passed after --record"
place_12_off_row_cells,1ddba96,clock tree,-0.285,-0.315,0.073,,,,,"snap_off_row_cells on (1287 off-row cells moved onto a row before legalization); placed setup -0.436 ns; 803 hold insertions; spanning 3.168 m"
place_12_off_row_cells,1ddba96,global route,,,,37839,,,,"after the tree; usage 79.03%; 659 nets inside an SRAM, 0.254 m of guide; not kept"
place_12_no_kept_buffers,1ddba96,clock tree,-0.417,-3.097,0.084,,,,,"snap_off_row_cells on and keep_timing_buffers off; repair after placement inserted 1703 buffers in 1558 nets; placed setup -0.681 ns; 800 hold insertions; spanning 3.333 m"
place_12_no_kept_buffers,1ddba96,global route,,,,53844,,,,"after the tree; usage 83.38%; not kept"
floorplan_1_turned,eb2dac5,placement,-0.661,,,,,54240,,"F, B and C turned at the band's ends; cut budget 2.49 at the street above B, 147 of 644 segments over, 7517 tracks beyond supply"
floorplan_1_turned,eb2dac5,clock tree,-0.324,-0.637,,,,,,"776 hold insertions; spanning 3.152 m; cut budget 2.61, 195 over, 9355 beyond"
floorplan_1_turned,eb2dac5,global route,,,,40634,,,,"after the tree; usage 75.15%; one start; not kept"
floorplan_1_turned_west_pair,eb2dac5,placement,-0.572,-1.908,,,,,,"F and B turned at the west end, C at the east end; cut budget 2.32, 162 over, 7864 beyond"
floorplan_1_turned_west_pair,eb2dac5,clock tree,-0.323,-1.269,,,,,,"960 hold insertions; spanning 3.164 m"
floorplan_1_turned_west_pair,eb2dac5,global route,,,,43462,,,,"after the tree; usage 75.97%; one start; not kept"
floorplan_1_staging_row_seeded,eb2dac5,placement,-0.452,-1.583,,,,54730,,"both staging banks in the north row, unit seeds; cut budget 2.46 at the line above the south row, 95 of 645 over, 9712 beyond"
floorplan_1_staging_row_seeded,eb2dac5,clock tree,-0.073,-0.082,,,,,,"567 hold insertions; spanning 3.310 m; cut budget 2.65, 115 over, 13145 beyond"
floorplan_1_staging_row_seeded,eb2dac5,global route,,,,74889,,,,"after the tree; usage 87.64%; one start; not kept"
floorplan_1_b_beside_c_seeded,eb2dac5,placement,-0.876,-328.024,,,,55137,,"B beside C at the east end, unit seeds; cut budget 2.38 in the channel between D0 and D1, 139 over, 15366 beyond"
floorplan_1_b_beside_c_seeded,eb2dac5,clock tree,-0.404,-0.624,,,,,,"729 hold insertions; spanning 3.273 m; cut budget 2.53, 145 over, 17132 beyond"
floorplan_1_b_beside_c_seeded,eb2dac5,global route,,,,69039,,,,"after the tree; usage 85.85%; one start; not kept"
floorplan_1_stock_turned,eb2dac5,placement,-0.829,-28.309,,,,40437,,"stock-mapped netlist on the turned floorplan; cut budget 2.61, 116 over, 6442 beyond"
floorplan_1_stock_turned,eb2dac5,clock tree,-0.683,-30.976,,,,,,"432 hold insertions; spanning 3.080 m"
floorplan_1_stock_turned,eb2dac5,global route,,,,49056,,,,"after the tree; usage 77.58%; one start; not kept"
floorplan_1_stock_today,eb2dac5,placement,-0.904,-38.819,,,,40501,,"stock-mapped netlist on today's floorplan; cut budget 1.93, 125 over, 6690 beyond"
floorplan_1_start_062,c100862,clock tree,-1.188,-3.562,,,,,,"release 1.1 floorplan at placement density 0.62; cut budget legalized 2.06, 146 over, 8275 beyond; spanning 3.220 m; 640 hold insertions"
floorplan_1_start_062,c100862,global route,,,,39048,,,,"after the tree; usage 79.87%; three threads"
floorplan_1_start_066,c100862,clock tree,-0.035,-0.072,,,,,,"release 1.1 floorplan at placement density 0.66; cut budget legalized 1.98, 130 over, 7838 beyond; spanning 3.116 m; 603 hold insertions"
floorplan_1_start_066,c100862,global route,,,,38719,,,,"after the tree; usage 78.47%; three threads"
floorplan_1_turned_starts,eb2dac5,stitch,,,,,,,,"the turned floorplan at densities 0.62 and 0.66 stopped at scan stitching: repair buffered the net between the two stages of u_reset_ctrl/u_core_lite_ack"
signoff_6_clean_checkout,abebe82,clock tree,-0.088,-0.160,0.094,,,,,"clean-checkout make signoff at 8 threads, RTL with the nine mends at the ports; 780 hold insertions; tree 2726 clock-net drivers, 22395 um2; spanning 3.294 m"
signoff_6_clean_checkout,abebe82,global route,,,,45547,,,,"after the tree; usage 81.70%; 752 nets inside an SRAM"
signoff_6_clean_checkout,abebe82,route to GDS and sign-off,-11.224,-6659,-2.888,,54222,58421,530476,"one route iteration, 248720 router violations; 939 antenna nets; 865 LVS shorts; output setup -6.701 ns; tt setup -0.093 ns at 1 endpoint; port skew 0.606 ns (40 over), rx_clk 0.158 ns, clock slew 1743 ps on 1845 pins; equiv and rtl pass; bench, coverage, mutants and gatesim failed on the counters run of abebe82's cases"
signoff_6_clean_checkout,abebe82,ECO to GDS and sign-off,-12.772,-13580,-0.762,,123624,59621,556731,"output setup -7.415 ns; 1200 added, 2631 resized (6.56%), 0 of 875 banned left; second legalization placed every cell; 495663 router violations after 1 iteration; 850 antenna nets; 792 LVS shorts; SIGNOFF FAIL on record only, 22 checks passed; not run again with --record"
signoff_7_clean_checkout,b95d09f,clock tree,-0.616,-8.972,0.099,,,,,"clean-checkout run of the make signoff stages at 10 threads, RTL with the park register; 584 hold insertions; tree 2368 clock-net drivers, 20924 um2; worst path release_base[0] to the descriptor banks' read pins"
signoff_7_clean_checkout,b95d09f,global route,,,,47811,,,,"after the tree; usage 83.39%; nets across an SRAM not counted"
signoff_7_clean_checkout,b95d09f,route to GDS and sign-off,-5.537,-3374,-1.788,,55194,59299,538938,"one route iteration, 256595 router violations; 895 antenna nets; 870 LVS shorts; output setup -5.317 ns at ss, -0.407 ns at tt; port skew 1.489 ns (46 over), rx_clk 0.186 ns, clock slew 368 ps on 1508 pins; equiv and rtl pass; SIGNOFF OPEN with --record, 21 checks passed"
signoff_7_clean_checkout,b95d09f,ECO to GDS and sign-off,-13.981,-4063,-0.307,,115277,60169,562929,"output setup -6.397 ns; 870 added, 2979 resized (6.49%), 0 of 952 banned left; 475737 router violations after 1 iteration of the reroute of 10854 nets; 766 antenna nets; 828 LVS shorts; SIGNOFF OPEN with --record, 22 checks passed"
