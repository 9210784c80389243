run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
r00a,2026-12-22,prd_ant,place,0.57,0.000,-0.45,0,,1043536,first full RTL (26613 cells) placed before the clock tree; outline 1662.72 x 835.38
r00b,2026-12-22,prd_top,place,0.25,0.000,-0.60,0,,,first full top (44043 cells) placed before the clock tree; die 7.16 mm2 over the 7 mm2 limit
r01,2026-12-22,prd_ant,final,0.172,0.000,0.073,0,0,1389839,final RTL and outline 1648.80 x 842.94 with every layout check passing
r02,2026-12-22,prd_ant,power,,,,,,1389839,power 21.96 mW and static drop 0.095% against 2.0%
r03,2026-12-22,prd_top,final,-0.076,-0.209,0.078,0,0,6900691,die 3337.44 x 2067.66 with antenna failing on 3 partition inputs and setup missed on 7 endpoints
r04,2026-12-22,prd_ant,final,0.496,0.000,0.087,0,0,1389839,vias at the technology LEF's resistance in repair and extraction
r05,2026-12-22,prd_top,final,0.199,0.000,0.088,0,0,6900691,via fix and 817 diodes beside the partition pins with every layout check passing
r06,2026-12-22,prd_ant,power,,,,,,1389839,power 22.26 mW and static drop 0.095% after the via fix
r07,2026-12-22,prd_top,power,,,,,,6900691,power 25.12 mW and static drop 0.097% against 1.0% without the partitions' own power
r08,2026-12-22,prd_ant,drc-lvs,,,,,0,1389839,kit DRC with the extra rules and LVS pass (1108 s and 322 s)
r09,2026-12-22,prd_top,drc-lvs,,,,,0,6900691,kit DRC with the extra rules and LVS pass (2603 s and 581 s) and the stricter antenna deck finds nothing
r10,2026-12-22,both,function,,,,,,,mutants 21 of 30 (top) and 24 of 30 (partition) raised to 28 and 30 by better tests
r11,2026-12-22,prd_ant,signoff,0.496,0.000,0.087,0,0,1389839,first whole sign-off: 27 checks pass; gatesim fails from random starts and record has no row
r12,2026-12-22,prd_ant,signoff,0.496,0.000,0.087,0,0,1389839,whole sign-off on the frozen RTL: SIGNOFF PASS (28 checks)
r13,2026-12-22,prd_top,signoff,0.222,0.000,0.082,0,0,6900691,whole sign-off on the frozen RTL: 29 checks pass; rtl fails on 52 registers fed by the boxed partitions (listed as a fault of the command)
r15,2026-12-22,prd_top,signoff-timing,0.359,0.000,0.080,0,0,6900691,partition views from each corner's extracted parasitics; top laid out again; sign-off timing subset and flat timing pass
r18,2026-12-22,prd_top,rtl,,,,,,6900691,rtl check read again: the combiner's unpacked arrays are numbered in opposite orders by the two readings; the tool reason was wrong
r14,2026-12-22,both,fill,,,,,0,,metal fill from whole rectangles in each level's GDS: partition DRC (density included) and LVS pass; grounded fill bound takes 0.20 ns of setup at the partition and 0.23 ns at the top
r16,2026-12-22,prd_top,signoff-timing,0.139,0.000,0.062,,,6900691,clk trunk from the channel root to the four partition pins and the spine; deepest arrival 0.175 ns earlier
r17,2026-12-22,prd_top,place,,,,,,6900691,top clk chains balanced with the partitions' through 16 lockup latches: 19 chains of 1519 to 1520 registers (2651 before)
r19,2026-12-22,prd_top,signoff-timing,0.132,0.000,0.132,,,6900691,timing ECO on the extracted routes with 0.3 ns margin: setup 0.052 to 0.132 ns and hold 0.070 to 0.132 ns
r20,2026-12-22,prd_ant,signoff,0.476,0.000,0.076,0,0,1389839,release sign-off from an empty build at commit 7689ee9 with fill: SIGNOFF PASS (30 checks); figures recorded in a run of their own on the same layout
r21,2026-12-22,prd_top,signoff,0.132,0.000,0.132,0,0,6900691,release sign-off on the build of r20: SIGNOFF PASS (31 checks) with rtl and levels passing; grounded fill bound -0.124 ns setup in the flow's extraction
r22,2026-12-22,both,drc,,,,,0,,the kit's extra DRC rules with density on the filled GDS of r20 and r21: pass at both levels (798 s and 2364 s)
r23,2026-12-22,both,signoff,,,,,0,,reset_apb staggers burst gaps across links and catches partition mutant 22; release sign-off of both levels again on the layouts of r20 and r21: SIGNOFF PASS at both (partition mutants 30 of 30); survivors 105 and 106 traced as unobservable
r24,2026-12-22,both,signoff,,,,0,0,,make signoff at commit 79a6fad: SIGNOFF PASS at both levels with the kit's extra DRC rules and every own script passing
r25,2026-12-23,prd_top,floorplan,,,,,,736476,CORDIC stages carry direction bits in place of an angle word: top standard cells 758918 to 736476 um2 at the floorplan (65.4% to 63.5%); 8246 to 8124 registers
r26,2026-12-23,prd_top,signoff-timing,0.233,0.000,0.148,,,6900691,SPEFs from OpenROAD's extractor as in sign-off (flow's own read 5% more capacitance); back_carrier register before the carrier port; hold margin 0.15; grounded fill bound +0.058 top and +0.320 partition
r27,2026-12-23,both,signoff,0.233,0.000,0.148,0,0,6900691,release 1.1 from an empty build at commit c0ccd8c: release sign-off SIGNOFF PASS for prd_ant (30 checks) and prd_top (31 checks); top 30493 cells at 63.5%; 114.27 mW; drop 0.095%; mutant 24 survives as a new draw
r28,2026-12-23,both,signoff,0.233,0.000,0.148,0,0,6900691,make signoff from a clean checkout: first at 5181775 failed record (figures of r27 not yet committed); again at a5084a5 SIGNOFF PASS at both levels with the kit's extra DRC rules and every own script passing (67 min)
r29,2026-12-23,prd_ant,final,0.481,0.000,0.079,1,0,530765,area recovery for the spare cells of release 1.2 at commit e7c5041: partition standard cells 536340 to 530765 um2 at the floorplan (62.0% to 61.4%; 64.7% placed); 5187 to 5104 registers; slack from the slack check on the final DEF; one gcell edge over by one track after global route and no router DRC
r30,2026-12-23,both,function,,,,,,,bench reads REVISION (0x00000102) and probes 0x02C in place of 0x028; test=apb passes on the merged RTL at both levels; top mutant 24 (!issue_fetch held at 1) argued unobservable in functional mode and kept as a survivor (top 27 of 30 and 18 of 20; partition 30 of 30 and 18 of 20)
r31,2026-12-23,both,signoff-partial,0.462,0.000,0.158,1,0,6900691,spare islands (12 partition and 16 top) spare pins revision cells and an Activ fill clear of the routing: trial sign-off failed structure electrical constrained and capacitance on the spare pins until allowed and buffered; top setup 0.191 and partition 0.333/0.071 until both levels were repaired on their routes (0.5 and 0.55); activ-check equal at both levels and 1356 shapes off on release 1.1
r32,2026-12-23,both,signoff,0.462,0.000,0.158,1,0,6900691,release 1.2 from an empty build at commit 7560ce2: release sign-off SIGNOFF PASS for prd_ant (30 checks; +0.531/+0.116 ns; 22.38 mW) and prd_top (31 checks; 113.57 mW; drop 0.091%); floorplan 61.8% and 63.8% with the spares; flat +0.503/+0.117 ns; partition survivors 104 105 107 in a new draw
r33,2026-12-23,both,signoff,0.462,0.000,0.158,1,0,6900691,make signoff from a clean checkout at 4fc8ca4: SIGNOFF PASS at both levels with the kit's extra DRC rules; every own script passes; spares activ-check and checksums pass; final DEF and GDS equal to r32's (58 min)
r34,2026-12-23,prd_top,change,0.265,0.000,0.158,0,0,6900691,release 1.3 change stage on release 1.2's top: 36 spare cells and revision bit 0 rewired with no cell added removed moved or resized; first mappings lost 0.95 ns on read bit 0 (island 10) and 0.28 ns on the critical path (tap on a[9:8]); decode from two nets and read-back in island 3 kept every changed path positive; reset fanout 9 fixed; layers below Metal1 equal to release 1.2
r35,2026-12-23,both,signoff,0.265,0.000,0.158,0,0,6900691,release 1.3 at commit b8827b7: release sign-off SIGNOFF PASS for prd_top_1_3 (32 checks; frozen and goals 0 cells added removed moved resized; equiv against the patched RTL; 113.58 mW) and prd_ant (30 checks); flat +0.299/+0.117 ns; traces identical; REPS 7 all-masked replay passes outside the bench
r36,2026-12-23,both,signoff,0.265,0.000,0.158,0,0,6900691,make signoff from a clean checkout at 0d1efbf: SIGNOFF PASS for prd_ant prd_top and prd_top_1_3; own scripts traces activ-check pass at both releases; mask-r128 passes; DEF and GDS checksums of releases 1.2 and 1.3 reproduced (127 min)
r37,2026-12-23,prd_top,function,,,,,,,top mutants at the default draw and seeds 1 to 3: all 27/27/24/24 of 30 and control 18/16/17/17 of 20 before; 27/29/26/26 and 18/19/18/17 after (hold pairs and release bound; open batch; APB limits; slot reads in the workload; link 3 stamps; staggered FINE_ALWAYS); mutant 24 open (bounded search 301 cycles)
r38,2026-12-23,prd_ant,function,,,,,,,partition mutants at the default draw and seeds 1 to 3: all 30/28/27/27 of 30 and control 17/19/16/19 of 20 before; 30/29/28/28 and 17/19/16/19 after (r8 case plants a block-2 preamble; seed 3 mutant 24 set aside by the command in the later run); make mutant-proofs proves default 105 107 and seed-1 99 unobservable and default 104 and seed-3 17 equal outside reset
r39,2026-12-23,prd_top,function,,,,,,,release 1.3 bench: mask_one keeps link 2 offering across three ANTENNA_MASK writes with samples 72 ns (free) 68 ns and 76 ns before apb_pready; fails on RTL copies with the mask one cycle early or late; 1349419 bench cycles (25 fewer) 31.8 s; 1.3 mutants 27/18 27/16 24/18 25/17 at sign-off's draw and seeds 1 to 3 with no mutant in the mask logic
r40,2026-12-23,both,power,,,,,,,power breakdown of release 1.3 on the workload at typ_1p20V_25C: partition 22.309 mW (-0.31% against sign-off 22.379) and block 113.296 mW (-0.25% against 113.577); clock network 59.3 mW of the block; top own cells 87% clocking; lanes 54.0 mW; no design change
r41,2026-12-24,all,signoff,0.462,0.000,0.158,0,0,6900691,hardened bench: --record of prd_ant (PASS 29) prd_top (PASS 30) prd_top_1_3 (PASS 31; setup 0.265) on the release layouts; mutants at sign-off's draw and seeds 1-3 meet both bars in every configuration; power 22.378 / 113.630 / 113.633 mW
r42,2026-12-24,all,signoff,0.462,0.000,0.158,0,0,6900691,make signoff SIGNOFF_FLAGS=--release from a clean clone of 3571495: SIGNOFF PASS prd_ant (29) prd_top (30) prd_top_1_3 (31; setup 0.265); own scripts traces mutant proofs and both checksum checks pass; 73 min
r43,2026-12-24,both,function,,,,,,,release 1.4 RTL: partition gates (lanes by ownership; read data; flush; differencing; input; readout) and 44 top gates (combiner pipeline and control registers); synthesis +1308 um2 partition -4386 um2 top; mutants 29/16 29/18 28/16 27/19 partition and 27/18 29/18 27/19 26/17 top at sign-off's draw and seeds 1-3; RTL frozen at 3f17944
r44,2026-12-24,both,final,0.56,0.000,0.15,0,0,,release 1.4 layouts with release 1.3's pin positions: partition +0.60/+0.11 top +0.56/+0.15 at the final stage; worst gate enable +0.97 ns partition +1.16 ns top after the clock tree; floorplan 61.97% and 63.4%; own checks fill timing spares pin-check activ and trace pass; an earlier layout had let the pin placer move ports
r45,2026-12-24,both,power,,,,,,,power of release 1.4 beside 1.3 on the workload: partition 16.201 mW (-0.18% against sign-off 16.231) block 76.644 mW (-0.16% against 76.765); clock network 59.3 to 28.9 mW; full load 95.01 mW; idle 29.05 mW (upper bound)
r46,2026-12-24,all,signoff,0.512,0.000,0.143,0,0,6900691,release 1.4 --record: first round top FAIL on TM1Fil.b (fill fixed; drc alone then passed); second round on pinned layouts SIGNOFF PASS prd_ant (29) 16.231 mW and prd_top (30) 76.765 mW
r47,2026-12-24,all,signoff,0.512,0.000,0.143,0,0,6900691,make signoff SIGNOFF_FLAGS=--release from a clean clone of 44956da: SIGNOFF PASS prd_ant (29) and prd_top (30) with the power goals; bench 35.3 and 35.9 s; own checks trace pin-check activ and checksums pass; mutant patches rewritten and mask-r128 check fixed then the remaining steps pass at the fixed commits; CI dry run 31.5 min under load
r48,2026-12-24,both,function,,,,,,,testbench at any core period: ANTENNA_MASK window 4P-4T to 4P-3T from the period and the bench's own pclk edges; pacing ksps and hop tolerance from period_ns; every run passes at 8.0 and 6.666 ns in sign-off (all four configurations) the simulator and with the bound checks; rtl_simulation_s of the top 33.9 s (8.0) and 33.8 s (6.666) at low load and 40.0 to 48.5 s under load; 0.7% more cycles at 6.666 with equal instructions per cycle; mask one cycle early and late fail at both periods; 16 power faults caught at both; prd_ant_150 draw 29/30 16/20
r49,2026-12-24,prd_ant,global_route,0.19,0.000,0.05,0,,1095526,150 MHz trial of the release 1.4 partition at 6.666 ns with a 1.3 ns bank clock lead built on the tree: +0.31 placed / +0.01 and +0.10 after the tree / +0.19 and +0.05 at global route (estimates); 454 lane endpoints at -1.198 ns before placement repair; floorplan 62.6% (5245 um2 over 62.0%); lane one-hot read select +0.25 ns after the tree and 62.5%; budgets re-derived; early sign-off PARTIAL with sdc passing
r49b,2026-12-24,prd_ant,global_route,0.30,0.000,0.05,0,,1081636,150 MHz partition trial second round: synthesis targets 6.666 to 8.5 ns laid out at 6.666 ns with the 1.3 ns bank lead; 8.0 ns synthesis meets (+0.13 after the tree) at 61.93% floorplan but 612561 um2 of cells after the tree against 602662 for release 1.4 at the limit; lane fix with 6.666 ns synthesis (this row) +0.25 after the tree and 603317 um2 after the tree but 62.53% floorplan; no combination fits under both measures (estimates)
r50,2026-12-24,prd_top,final,-0.050,-0.259,0.140,0,0,740215,150 MHz trial of the top on the release 1.4 RTL at 6.666 ns: synthesis 30126 cells +4564 um2; floorplan 63.7% (2927 um2 left under 64.0%); routed top at sign-off +0.114/+0.144 on the first trial partition and -0.050/+0.140 on the second (11 slot gate enables behind the carrier port); shift mode +1.888 with the reset bound re-derived from the shift period (-0.040 and -1.157 flat at 8.0 ns); flat func -0.050/+0.044; FIFO read +0.223 with no skew; power 20.663 mW partition and 96.85 mW block at 150 MHz on the netlists after the tree (goals 20.5 and 96 missed; first trial 20.167 and 94.67); slot write registered on a patched copy clears the slot gates (-1834 um2) and leaves -0.030 at one register file read; test_mode cut in the flow's mode; crossings and resets re-derived
r51,2026-12-24,both,function,,,,,,,mutant draws with the bench of any period at sign-off's draw and seeds 1-3: prd_ant 29/16 29/18 28/16 27/19 and prd_top 27/17 29/17 26/19 25/17 at both 8.0 and 6.666 ns (same survivors at both periods; top seed 3 misses the bar over all modules on a power-only survivor of the accumulator read flag); rtl_simulation_s 43.0 to 62.8 s for the top on an idle machine; CI dry run 1401 s with make test in four groups
r52,2026-12-25,prd_top,function,,,,,,,APB bridge against a core reset: bench run reset_read (84 falls 2.5 ns apart across a read of ID with resets of 1 2 3 and 5 clk cycles) and make unit-apb (two lockstep bridges with every split of the differing pclk registers at the eight edges of a read and a write); both pass at 8.0 and 6.666 ns in both simulators and fail on the bridge of 9e45390 (10 reads returning 0 without apb_pslverr; 764 unit errors) and on the first change with a plain rst_n synchronizer (reads without apb_pready after short resets); sign-off bench 16 of 16 at rtl_simulation_s 35.3 to 46.1 s
r53,2026-12-25,prd_top,function,,,,,,,link pace check after a core reset at one lane: bench run reset_pace (248 resets of 1 to 8 cycles 1 to 31 cycles after a correlated sample) fails in every reset on the old look-back (1984 errors) and passes on the count since the reset; planted look-back and pacing copies caught; make link-reset-lanes1 25 s in the simulator
r55,2026-12-25,model,study,,,,,,,timing advance bounds of the arithmetic in the reference model: level range -30 to -22.5 dBFS at the reset GAIN (saturation from -21 dBFS; FLUSH_SHIFT +1 moves it 6 dB and PRODUCT_SHIFT +1 the upper end 3 dB); without noise largest errors 110.7 units at R=1 73.1 at R=2 and 30.2 from R=4 on; at 12 dB SNR 92% of R=1 detections and all R=4 within 45 units
r54,2026-12-25,prd_top,final,0.41,0.000,0.15,0,0,708414,top laid out again for the bridge through prd_reset_seen the link check and the 3.3 ns crossing bound: partition rebuilt with release 1.4's checksums; top 29658 cells at synthesis and 63.3% floorplan; +0.13 after the tree +0.23 at global route +0.41 final (router); scan_en and test_mode given one core period to pclk registers in the flow's view after -2.42 ns at a first layout; routed crossings request 0.485 ns acknowledge 0.402 ns read data 0.686 ns (bound 3.3) held 9.784 ns (bound 16.0); flat +0.322/+0.102; grounded fill +0.168
r56,2026-12-25,all,signoff,0.290,0.000,0.145,0,0,6900691,release 1.4 with the new top: --record SIGNOFF PASS prd_ant (figures unchanged) and prd_top (76.613 mW; mutants 27/30 17/20); top draws at seeds 1-3 29/17 26/19 26/17; make signoff --release from a clean clone of 5fce1b8 SIGNOFF PASS at both levels with every own script trace pin Activ and checksum check in 51 min; rtl_simulation_s 40.2 s record and 38.2 s release
