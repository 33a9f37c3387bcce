run,record,change,stage reached,REGION_SLOTS,synth_cells,utilization_pct,wns_slow_ns,tns_slow_ns,hold_fast_ns,overflow,drc_markers,cell_area_um2
r01,r01_first_synthesis.rst,first full-size synthesis,detailed placement,40,26751,46.12,1.186,0.000,not run,not run,not run,428249
r02,r02_placement_52_slots.rst,52 slots; peak code; no isolation cells,detailed placement,52,29583,46.53,1.216,0.000,not run,not run,not run,455606
r03,r03_first_routed_pass.rst,clock trunks; route; fill; GDS,routed and streamed,52,29583,47.48,-0.904,-3.844,-0.051 (func); -1.925 (shift at ss),0,0 router markers; 55 antenna nets,not recorded
r04,r04_clean_signoff.rst,inverter trunks; split clock gates; hold in both modes; ECO stage; clean make signoff,full sign-off run,52,29573,47.53,0.018,0.000,0.066 (func); -0.091 (shift),0,0 router markers; 2 antenna nets,459412
r05,r05_clean_signoff.rst,test clock chains; dividers in chain 0; gates of 10; side branches driven; ECO reruns on DRT-1231; clean make signoff,full sign-off run,52,29573,48.01,-0.774,-2.671,0.036 (func); -0.020 (shift at tt),0,0 router markers; 0 antenna nets,492122
r06,r06_clean_signoff.rst,hub buffer at the dividers; ECO repair_design on placement estimates with a pass check; clean make signoff,full sign-off run,52,29573,48.02,0.176,0.000,0.041 (func); -0.050 (shift at tt),0,0 router markers; 0 antenna nets,492430
r07,r07_electrical_repair.rst,guide repair with 20% margin and after diodes; ECO upsizing on extracted wires; hold passes at tt,full sign-off run,52,29573,48.06,0.081,0.000,0.041 (func); 0.018 (shift at tt),0,0 router markers; 0 antenna nets,495420
r08,r08_test_wire_repeaters.rst,test clock wire repeated every 500 um,full sign-off run,52,29573,48.07,0.127,0.000,0.043 (func); 0.033 (shift at ff),0,0 router markers; 0 antenna nets,495300
r09,r09_eco_margin.rst,ECO electrical repair to 5% inside the limits; from r08 routed database,full sign-off run (SIGNOFF PASS),52,29573,48.07,0.117,0.000,0.043 (func); 0.033 (shift at ff),0,0 router markers; 0 antenna nets,495328
r10,r10_test_wire_path.rst,test clock wire on a grid path that does not run beside the trunks; clean make signoff from the tree stage,full sign-off run (SIGNOFF PASS),52,29573,48.05,0.200,0.000,0.046 (func); 0.011 (shift at ff),0,0 router markers; 0 antenna nets,493922
r11,r11_trunk_rules.rst,seven trunk rules tried at the tree stage on the r06 placement; none kept,clock tree only (estimated wires),52,29573,not measured,not run,not run,not run,not run,not run,not measured
r12,r12_clean_reproduction.rst,clean make signoff at dbd2106 from an empty build; final database identical to r10; hand-off models with propagated clocks and the output bus,full sign-off run (SIGNOFF PASS),52,29573,48.05,0.200,0.000,0.046 (func); 0.011 (shift at ff),0,0 router markers; 0 antenna nets,493922
r13,r13_clock_windows.rst,NAND clock mux and sdfxtp_2 dividers; macro images by the farther clock pin; tree balanced to the skew windows; trials at the tree stage,clock tree and hold passes (estimated wires),52,29597,47.65,1.020,0.000,0.096 (func); 0.100 (shift at ff),not run,not run,455477
r14,r14_release.rst,release run at 110d995: hresetn without synchroniser; NAND clock mux; macro images by the farther clock pin; window balance; repair after the antenna passes on placement estimates,full sign-off run (SIGNOFF FAIL: electrical),52,29587,48.00,0.048,0.000,0.063 (func); 0.025 (shift at ff),0,0 router markers; 0 antenna nets,490405
r15,r15_electrical.rst,fresh-clone run at a7653db (ECO scripts of dfdcae0): SRAM read receivers; 1 mm wire limit; repair after the antenna passes on the guides; ECO repeaters and load groups,full sign-off run (SIGNOFF FAIL: slack; clocks; stale electrical row),52,29587,47.92,-0.307,-0.913,0.061 (func); 0.015 (shift at ff),0,0 router markers; 0 antenna nets,487406
r16,r16_eco_setup.rst,ECO stage onward at a7d6652 on r15's routed database: slow stages of failing setup paths buffered,full sign-off run from the ECO stage (SIGNOFF FAIL: slack; clocks),52,29587,47.92,-0.307,-0.761,0.060 (func); 0.015 (shift at ff),0,0 router markers; 0 antenna nets,487434
r17,r17_trunk_layers.rst,global route of r15's clock-tree database with clock nets that drive only tree cells on met3 and met4 (against met1 to met4),global route and its repairs,52,29587,not measured,-0.089 (guides; SDC after the estimate),not measured,not run,0,not run,not measured
r18,r18_signoff.rst,fresh-clone run at ab9a959: clock trunk nets on met3 and met4; setup and port-skew pending rows removed,full sign-off run (SIGNOFF PASS; project clock check: clk_bx insertion 3.881 ns),52,29587,47.89,0.066,0.000,0.085 (func); 0.089 (shift at ff),0,0 router markers; 0 antenna nets,483086
r19,r19_clock_window.rst,clock stage stopped before balancing on r18's placement: divided trunk nets on a double-width double-spacing rule; nand2_8 at the mux output,tree stage and trial routes of the unbalanced tree (room for clk_bx crossing ends 0.177 ns at the tree stage),52,29587,not measured,not measured,not measured,not run,not measured,not run,not measured
r20,r20_hub_placement.rst,release 1.2 RTL with every crossing at the hub; crossing registers held in the hub region at 65%; window balance,tree stage and hold passes (clk_bx 3.075 to 3.737 ns; region table 1.3 mm west of the hub),52,32574,47.25,1.020 (tree stage),0.000,-0.069 (shift at ff; tree stage),not run,not run,504048
r21,r21_hub_edge_registers.rst,hub columns at 85%; output registers held at their pins; hub branches in each clock tree,tree stage and hold passes (clk_bx 2.728 to 3.367 ns; divided 3.173 to 3.753 ns; crossings 0.274 and 0.357 ns),52,32574,47.22,0.498 (tree stage),0.000,-0.625 (shift at ss after a rejected hold cell; tree stage),not run,not run,502112
r22,r22_hold_scenes.rst,hold cells checked against setup in both modes at three corners,ECO pass on r16's database and ECO stage on r18's routed database,52,29587,not measured,0.060 (func; r16 database after the removal),not measured,not measured,0,0 router markers,not measured
r23,r23_bench_faults.rst,bench checks of the hub revision run against planted faults,bench (workload 1000 hits per 1000 cycles; worst latency 2732 cycles),52,32574,not measured,not measured,not measured,not measured,not run,not run,not measured
r24,r24_port_registers.rst,AHB-Lite and output bus registers held at their pins for global placement,"tree stage, hold passes and a stopped global route (clk_bx 3.045 to 3.450 ns with the settled balance; over 20000 congested gcells after three iterations)",52,32574,47.28,0.825 (tree stage),0.000,-0.024 (shift at ff on out_clk; tree stage),over 20000 congested gcells after three iterations,not run,505868
r25,r25_balance.rst,clock balance predicts each lift from measured landings; explicit windows; ten rounds,tree stage on r21 placement (clk_bx 2.932 to 3.341 ns; divided 3.251 to 3.697 ns; crossings 0.238 and 0.243 ns),52,32574,47.22,0.556 (tree stage),not measured,not run,not run,not run,502112
r26,r26_bit_order.rst,hub registers laid out by last index first,tree stage and a three-iteration global route (total overflow 68330 tracks against 122344 in r24 and 2906 in r18),52,32574,47.17,not measured,not measured,not measured,68330 tracks after three iterations,not run,498961
r27,r27_two_pass_placement.rst,two-pass global placement spreads the hub registers and the configuration registers that load them over the hub; dividers held through legalisation,"tree stage and a three-iteration global route (total overflow 9990 tracks, 3.90 m; clk_bx 3.181 to 3.578 ns; divided 3.406 to 3.891 ns; worst crossing pair 0.262 ns)",52,32574,47.08,0.998 (tree stage),0.000 (tree stage),not measured,9990 tracks after three iterations,not run,492504
r28,r28_padding_and_trunk_splits.rst,placement at 50% with one site of padding; trunks walked longest branch first with clkinv_16 side branches and splits at near-equal branches; out_clk hold in shift,"tree stage, hold passes and a 50-iteration global route (clk_bx 2.961 to 3.384 ns; divided 3.194 to 3.684 ns; crossings 0.265 and 0.246 ns; overflow 3 tracks)",52,32574,47.11,0.844 (tree stage),0.000 (tree stage),0.096 (func; tree stage),3 tracks after 50 iterations,not run,494835
r29,r29_release_attempt.rst,release run of a4a0552 from a fresh clone with an empty build/ and HOME,"stopped in the route stage's first global route after 84 minutes (tree stage as r28; 3,492 congested gcells and 4,106 tracks of overflow on its tree database without the trunk rule)",52,32574,47.11,0.844 (tree stage),0.000 (tree stage),0.096 (func; tree stage),4106 tracks after 50 iterations on the tree database,not run,494835
r30,r30_hub_area.rst,hub in two rectangles (west of the notch and above it); route stage stops only above 50 congested gcells or on a gcell more than one track over,"tree stage, hold passes and a 50-iteration global route of the tree database (clk_bx 3.053 to 3.463 ns; divided 3.163 to 3.638 ns; crossings 0.233 and 0.223 ns; 11 gcells one track over)",52,32574,47.13,0.811 (tree stage),0.000 (tree stage),0.096 (func; tree stage),11 tracks after 50 iterations on the tree database,not run,496136
r31,r31_repair_on_congested_guides.rst,release run of 5fd62bb (hub in two rectangles) from a fresh clone with an empty build/ and HOME,"stopped in the route stage's first repair after 33 minutes without progress (tree stage as r30: clk_bx 3.053 to 3.463 ns; global route 18 gcells one track over)",52,32574,47.13,0.811 (tree stage),0.000 (tree stage),0.096 (func; tree stage),18 gcells one track over,not run,496136
r32,r31_repair_on_congested_guides.rst,release run of 4917b14 (divided hub trunks from the mux; hub taps on 125 um) from a fresh clone with an empty build/ and HOME,"stopped in the route stage's first repair after 32 minutes without progress (tree stage: clk_bx 2.962 to 3.382 ns; divided 3.151 to 3.655 ns; global route 18 gcells one track over, none with met3 at 0.10 and met4 at 0.05)",52,32574,47.13,0.763 (tree stage),0.000 (tree stage),0.096 (func; tree stage),18 gcells one track over,not run,496136
r33,r33_release_attempt.rst,release run of df70c06 from a fresh clone with an empty build/ and HOME,"make signoff to the end, SIGNOFF FAIL (routing, antenna, drc, lvs, parasitics, slack, electrical): a 350 um net detoured around the congested hub misses setup, and the ECO stage's first route left 17 trunk-rule nets open; routed clk_bx 3.049 to 3.616 ns on the route stage's database",52,32564,49.46 (routed),-1.018,-223.6 (sign-off),-0.016 (func and shift),0 gcells after 50 iterations; 2 one track over left to detailed routing,0 router markers; 30 DRC markers at sign-off,588376
r34,r34_release.rst,"release run of 1204d05 from a fresh clone with an empty build/ and HOME: met2 and met4 derated less in global routing (H6), trunk-rule wires held through ECO routes (H7), ECO setup sized to a 0.2 ns margin (H8), signoff/pending empty","make signoff to the end, SIGNOFF PASS (28 checks) and every own check passed; routed clk_bx 2.943 to 3.478 ns at ss, crossings 0.208 and 0.217 ns; release 1.2",52,32564,49.23 (routed),0.116,0.000,0.075 (func and shift),0 gcells after 13 iterations,0 router markers; 0 DRC markers at sign-off,572742
r35,r35_tree_trims.rst,run of b6917d8 from a fresh clone with an empty build/ and HOME: divided taps trimmed in place at the tree stage; route stage gated on the tree-stage targets,"make signoff to the end, SIGNOFF PASS (28 checks); tree stage met every target (clk_bx 2.936 to 3.300 ns, clk_mem skew 0.438 ns); own clock check failed on hclk skew 0.649 ns at ss (one hclk trunk net routed on a detour); routed clk_bx 2.918 to 3.387 ns; not a release",52,32564,49.25 (routed),0.197,0.000,0.049 (shift),0 gcells after 19 iterations,0 router markers; 0 DRC markers at sign-off,574141
r36,r36_clock_detours.rst,make signoff at 553cc0a reusing run r35's databases up to routing (inputs unchanged): the ECO stage first takes few-pin clock nets off global-route detours (H9),"make signoff to the end, SIGNOFF PASS (28 checks) and every own check passed; hclk skew 0.379 ns at ss (0.649 in r35); routed clk_bx 2.918 to 3.387 ns; not a fresh-clone run, not a release",52,32564,49.25 (routed),0.198,0.000,0.074,as in r35,0 router markers; 0 DRC markers at sign-off,574150
r37,r37_release.rst,"release run of fe383ad from a fresh clone with an empty build/ and HOME: tree trims and tree-target gate (r35), clock nets taken off detours in the ECO stage (r36); databases identical to r35 up to routing and to r36 after the ECO stage","make signoff to the end, SIGNOFF PASS (28 checks) and every own check passed; tree stage met every target (clk_bx 3.300 ns, clk_mem skew 0.438 ns); routed clk_bx 2.918 to 3.387 ns, hclk skew 0.379 ns at ss; release 1.2",52,32564,49.25 (routed),0.198,0.000,0.074,0 gcells after 19 iterations,0 router markers; 0 DRC markers at sign-off,574151
r38,r38_tree_stage_misses.rst,"fresh clone of 9444c7f: drain_hold at 6 words used with a 23-word FIFO, apply_pending cleared at the load edge","stopped before routing: tree missed every readout target (clk_bx 3.367 to 3.770 ns, divided latest 4.026 ns; a clk_mem trunk ran 350 um north and back)",52,33801,47.34 (placed),0.051 (tree stage),0.000 (tree stage),0.099 (func; tree stage),not run,not run,510323 (placed)
r39,r38_tree_stage_misses.rst,fresh clone of ec7cdf1: the FIFO back at 20 entries (drain tokens counted from the issue timing),"stopped before routing: tree missed every readout target (clk_bx 3.351 to 3.740 ns, divided latest 4.123 ns)",52,32613,47.13 (placed),0.512 (tree stage),0.000 (tree stage),0.096 (func; tree stage),not run,not run,496350 (placed)
r40,r38_tree_stage_misses.rst,fresh clone of 1df2cbb: trunk search joins each tap within 200 um of the shortest path to the hub,"stopped before routing: one tree-stage target missed, clk_bx/clk_out crossing 0.252 ns against 0.25 (clk_bx 2.961 to 3.343 ns, clk_mem skew 0.449 ns, divided latest 3.717 ns); release 1.3 not made",52,32613,47.13 (placed),0.581 (tree stage),0.000 (tree stage),0.096 (func; tree stage),not run,not run,496350 (placed)
r41,r41_tree_trials.rst,"tree stage alone on run r40's placement, four versions of the clock stage: gate copies of at most 6 or 4 registers from the start, copies over 6 registers split after the trunks, and that split with the crossing window's bottom 0.02 ns inside the target (commit 495c87b)","tree stage only; the last version met every tree-stage target in func and shift (clk_bx 2.906 to 3.318 ns, clk_mem skew 0.446 ns, crossings 0.209 and 0.233 ns)",52,32613,47.13 (placed),0.504 (tree stage),0.000 (tree stage),not run,not run,not run,not measured
r42,r42_release.rst,"release run of 495c87b from a fresh clone with an empty build/ and HOME: release 1.3 RTL (drain_hold at 6 words used, apply_pending cleared at the load edge), trunk search of r40, late gate-copy split and crossing window of r41","make signoff to the end, SIGNOFF PASS (28 checks) and every own check passed; tree stage met every target (clk_bx 3.320 ns, clk_mem skew 0.446 ns, crossings 0.209 and 0.233 ns); routed clk_bx 2.879 to 3.402 ns, crossings 0.257 and 0.277 ns at ss; release 1.3",52,32603,49.25 (routed),0.025,0.000,0.083,0 gcells,0 router markers; 0 DRC markers at sign-off,574232
