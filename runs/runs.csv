run,time_utc,level,stage_reached,wns_ns,tns_ns,hold_ns,overflow,drc,cells,design_area_um2,slvt_pct,record
solver_p1,2026-12-25 00:33,toa_solver,placed,-0.187,-56.018,,,,102169,16841,0.0,solver_slvt.rst
solver_p2,2026-12-25 00:34,toa_solver,placed,0.023,0.000,,,,89034,14905,16.4,solver_slvt.rst
solver_lvt,2026-12-25 00:41,toa_solver,placed,-0.202,-72.564,,,,87160,14679,0.0,solver_slvt.rst
solver_slvt,2026-12-25 00:41,toa_solver,placed,0.022,0.000,,,,86339,14622,15.9,solver_slvt.rst
solver_p3,2026-12-25 00:36,toa_solver,placed and abstract written,0.035,0.000,,,,87152,14819,16.0,placement.rst
top_p1,2026-12-25 00:27,toa_top,stopped at the constraint check,,,,,,,,,top_presetn.rst
top_p2,2026-12-25 00:38,toa_top,placed,0.059,0.000,,,,5105,28926,0.0,placement.rst
solver_eq,2026-12-25 01:00,toa_solver,placed and proved against synthesis,-0.003,-0.006,,,,85963,14583,15.0,solver_equivalence.rst
solver_route,2026-12-25 02:30,toa_solver,routed and GDS written,-0.079,-1.820,-0.200,1 gcell,0,135061,15090,6.9,solver_route.rst
solver_budget_old,2026-12-25 02:45,toa_solver,routed and ECO with the SS-only min budgets,0.001,0.000,-0.225,,,,,,solver_budgets.rst
solver_p4,2026-12-25 03:25,toa_solver,routed with ECO and GDS; views written,0.0135,0.000,0.0139,1 gcell at global route,0,135549,14612,4.8,solver_closure.rst
top_r1,2026-12-25 03:27,toa_top,routed with ECO and GDS merged,0.129,0.000,0.0142,0,0,22003,27801,0.0,top_route.rst
solver_p4_eco,2026-12-25 04:08,toa_solver,ECO on the routed database under the final budgets; GDS and views,0.0135,0.000,0.0139,0,0,135549,14612,4.8,solver_closure.rst
top_r2,2026-12-25 04:11,toa_top,routed with ECO and GDS merged on the final solver views,0.147,0.000,0.0146,0,0,21958,27791,0.0,top_route.rst
top_r3,2026-12-25 04:25,toa_top,routed with port buffers; ECO and GDS merged,0.146,0.000,0.0146,0,0,22060,27794,0.0,signoff_top.rst
solver_p5,2026-12-25 06:04,toa_solver,routed with ECO; GDS and views; M7 pins at 5.4 um (cells without fill and decap),0.0043,0.000,0.0142,0,0,87891,14601,5.5,signoff_solver.rst
top_r4,2026-12-25 06:06,toa_top,routed with buffers on the constant outputs and joined VSS seams; GDS (cells without fill and decap),0.1010,0.000,0.0149,0,0,5708,27799,0.0,signoff_top.rst
solver_release,2026-12-25 13:27,toa_solver,release 1.0 from a clean checkout: routed with ECO; GDS and views; 100 ps clock-path limit,0.0124,0.000,0.0131,0,0,87739,14554,5.4,release_1_0.rst
top_release,2026-12-25 13:27,toa_top,release 1.0 from a clean checkout: routed with ECO; GDS; VDD_SR pin; views,0.1985,0.000,0.0095,0,0,5313,27763,0.0,release_1_0.rst
solver_release_1_1,2026-12-25 19:05,toa_solver,release 1.1 from a clean checkout: SRAM gates on access; straps across the regfile seams; GDS and views,0.0300,0.000,0.0138,0,0,87698,14466,4.2,release_1_1.rst
top_release_1_1,2026-12-25 19:05,toa_top,release 1.1 from a clean checkout: clock gates on register groups and SRAM ports; early registers buffered; GDS and views,0.1564,0.000,0.0203,0,0,6627,27795,0.0,release_1_1.rst
solver_release_1_2,2026-12-25 23:57,toa_solver,release 1.2 from a clean checkout: gated register groups; redesigned units; registered reset; new outline; GDS and views,0.0288,0.000,0.0141,0,0,61867,11231,5.89,release_1_2.rst
top_release_1_2,2026-12-25 23:57,toa_top,release 1.2 from a clean checkout: tree on solver views without insertion arcs; new outline; GDS and views,0.0662,0.000,0.0177,0,0,6179,22165,0.0,release_1_2.rst
solver_speed_1,2026-12-26 01:25,toa_solver,1 GHz step 1: synthesis for 1.000 ns; routed at a 56% start outside the frozen outline; sign-off slack and electrical only,0.0094,0.000,0.0125,,,,,5.9,speed_1_3.rst
top_speed_1,2026-12-26 01:28,toa_top,1 GHz step 1: synthesis for 1.000 ns; sign-off slack and electrical only,0.0047,0.000,0.0196,,,,,0.0,speed_1_3.rst
solver_speed_3,2026-12-26 01:40,toa_solver,1 GHz step 3: highest synthesis effort; pivot flags in their own stage; fits the frozen outline; sign-off slack and electrical only,0.0082,0.000,0.0144,,,,,6.4,speed_1_3.rst
top_speed_3,2026-12-26 01:44,toa_top,1 GHz step 3: highest synthesis effort; sign-off slack and electrical only,0.0667,0.000,0.0204,,,,,0.0,speed_1_3.rst
solver_speed_4,2026-12-26 01:58,toa_solver,1 GHz step 4: setup margin 30 ps; test control trees kept in the routed repair; sign-off slack and electrical only,0.0196,0.000,0.0147,,,,,9.1,speed_1_3.rst
top_speed_4,2026-12-26 02:02,toa_top,1 GHz step 4: as the solver; slew failed before the trees were kept; sign-off slack and electrical only,0.1047,0.000,0.0141,,,,,0.0,speed_1_3.rst
solver_speed_5,2026-12-26 02:12,toa_solver,1 GHz step 5: pins of release 1.2; sign-off slack and electrical only,0.0154,0.000,0.0109,,,,,9.1,speed_1_3.rst
top_speed_5,2026-12-26 02:12,toa_top,1 GHz step 5: pins of release 1.2; sign-off slack and electrical only,0.0948,0.000,0.0145,,,,,0.0,speed_1_3.rst
solver_speed_6,2026-12-26 02:20,toa_solver,1 GHz step 6: control-input hold chains kept from the tree step; sign-off slack and electrical only,0.0456,0.000,0.0110,,,,,9.4,speed_1_3.rst
top_speed_6,2026-12-26 02:22,toa_top,1 GHz step 6: sign-off slack and electrical only,0.1097,0.000,0.0175,,,,,0.0,speed_1_3.rst
solver_release_1_3,2026-12-26 03:09,toa_solver,release 1.3 from a clean checkout: clk at 1.000 ns; highest synthesis effort; pins and outline of release 1.2; GDS and views,0.0456,0.000,0.0110,0,0,63151,11320,10.11,release_1_3.rst
top_release_1_3,2026-12-26 03:09,toa_top,release 1.3 from a clean checkout: clk at 1.000 ns; pins and outline of release 1.2; GDS and views,0.1097,0.000,0.0175,0,0,5892,22146,0.0,release_1_3.rst
solver_spares_1,2026-12-26 04:56,toa_solver,spare cells on release 1.3's design; whole sign-off SIGNOFF PASS,0.0489,0.000,0.0114,0,0,63397,11483,,spares_1_4.rst
top_spares_pre,2026-12-26 06:17,toa_top,spare cells and shift-hold pass; whole sign-off but levels and record,0.1192,0.000,0.0198,0,0,5909,22208,0.0,spares_1_4.rst
solver_release_1_4,2026-12-26 07:22,toa_solver,release 1.4 from a clean checkout: 56 spare clusters; shift hold only where shift captures; GDS and views,0.0515,0.000,0.0093,0,0,62488,11434,9.93,release_1_4.rst
top_release_1_4,2026-12-26 07:22,toa_top,release 1.4 from a clean checkout: 11 spare clusters; GDS and views,0.1192,0.000,0.0198,0,0,5909,22208,0.0,release_1_4.rst
solver_landscape_1,2026-12-26 09:15,toa_solver,derivative's first floorplan (218.592 x 88.56 um; SRAMs against the north edge); routed; sign-off slack and electrical only,0.0396,0.000,0.0145,6,0,,,8.6,landscape_1_5.rst
top_landscape_1,2026-12-26 09:34,toa_top,derivative's first floorplan (capture SRAMs flat in R270): detailed route left 1009 faults at the SRAM pins; extraction stopped,0.0567,0.000,0.0163,,1009,,,0.0,landscape_1_5.rst
solver_landscape_2,2026-12-26 09:55,toa_solver,derivative's second floorplan (220.32 x 77.76 um; 62.6% start); GDS; sign-off slack and electrical only,0.0455,0.000,0.0127,13,0,,,,landscape_1_5.rst
top_landscape_2,2026-12-26 10:10,toa_top,derivative's second floorplan (capture SRAM pairs upright); tree with ports timed; GDS; sign-off slack electrical and ir,0.1191,0.000,0.0196,,0,,,0.0,landscape_1_5.rst
solver_release_1_5_base,2026-12-26 12:38,toa_solver,release 1.5 base from a clean checkout: release 1.4's layout rebuilt byte for byte; GDS and views,0.0515,0.000,0.0093,0,0,62488,11434,9.93,landscape_1_5.rst
top_release_1_5_base,2026-12-26 12:38,toa_top,release 1.5 base from a clean checkout: release 1.4's layout rebuilt byte for byte; GDS and views,0.1192,0.000,0.0198,0,0,5909,22208,0.0,landscape_1_5.rst
solver_release_1_5_landscape,2026-12-26 12:38,toa_solver,release 1.5 landscape derivative from a clean checkout: 220.32 x 77.76 um; GDS and views,0.0455,0.000,0.0127,0,0,64181,,10.65,landscape_1_5.rst
top_release_1_5_landscape,2026-12-26 12:38,toa_top,release 1.5 landscape derivative from a clean checkout: 235.872 x 118.8 um; tree with ports untimed; GDS and views,0.2062,0.000,0.0193,0,0,5822,,0.0,landscape_1_5.rst
solver_release_1_6_base,2026-12-26 15:27,toa_solver,release 1.6 base from a clean checkout: release 1.4's layout rebuilt byte for byte; GDS and views; ECO rehearsal,0.0515,0.000,0.0093,0,0,62488,11434,9.93,landscape_1_6.rst
top_release_1_6_base,2026-12-26 15:27,toa_top,release 1.6 base from a clean checkout: release 1.4's layout rebuilt byte for byte; GDS and views; ECO rehearsal,0.1192,0.000,0.0198,0,0,5909,22208,0.0,landscape_1_6.rst
solver_release_1_6_landscape,2026-12-26 15:27,toa_solver,release 1.6 landscape derivative from a clean checkout: release 1.5's layout rebuilt byte for byte; GDS and views; ECO rehearsal,0.0455,0.000,0.0127,0,0,64181,,10.65,landscape_1_6.rst
top_release_1_6_landscape,2026-12-26 15:27,toa_top,release 1.6 landscape derivative from a clean checkout: release 1.5's layout rebuilt byte for byte; GDS and views; ECO rehearsal,0.2062,0.000,0.0193,0,0,5822,,0.0,landscape_1_6.rst
rf64_trial_1_solver,2026-12-26 18:20,toa_solver,memory derivative first trial (wrappers of 6ec98ca): routed; stack pitch 28 um left 800 pins off the M4 tracks until 28.08 um,0.0378,0.000,0.0138,0,0,,,,rf64_1_7.rst
rf64_trial_1_top,2026-12-26 18:21,toa_top,memory derivative first trial: routed; sign-off equivalence failed at the 16 capture cut gates; own IR VSS 3.60%,0.1460,0.000,0.0198,0,0,,,,rf64_1_7.rst
rf64_trial_2_solver,2026-12-26 18:50,toa_solver,memory derivative trial of 54b046c: sign-off all but mutants (25 of 30) and the die-area goal's rounding,0.0521,0.000,0.0083,0,0,65992,12312,,rf64_1_7.rst
rf64_trial_2_top,2026-12-26 18:52,toa_top,memory derivative trial of 54b046c: sign-off DRC 4 M6 bends at a capture cut's top strap vias,0.1104,0.000,0.0194,0,4,6447,24652,0.0,rf64_1_7.rst
rf64_trial_3_top,2026-12-26 20:09,toa_top,memory derivative trial of 39a7cbe: cut straps at 1.35 um and M9 at half pitch; DRC clean; own IR VSS 2.65% with the top's joints at 2.18%,0.1216,0.000,0.0194,0,0,,,,rf64_1_7.rst
rf64_trial_4_top,2026-12-26 20:34,toa_top,memory derivative trial of c2c3ed3: ground lattice over the regfile columns; own IR 1.93/0.84/1.42%,0.1216,0.000,0.0194,0,0,,,,rf64_1_7.rst
solver_release_1_7_rf64,2026-12-26 20:47,toa_solver,release 1.7 memory derivative from a clean checkout: sign-off PASS; GDS and views; ECO rehearsal,0.0465,0.000,0.0094,0,0,65915,12309,10.21,rf64_1_7.rst
top_release_1_7_rf64,2026-12-26 20:47,toa_top,release 1.7 memory derivative from a clean checkout: sign-off PASS; GDS and views; ECO rehearsal,0.1237,0.000,0.0198,0,0,6508,24659,0.0,rf64_1_7.rst
base_release_1_7,2026-12-26 20:47,toa_top,release 1.7 base from a clean checkout: release 1.4's layout rebuilt byte for byte (base-identity); ECO rehearsal 41 of 41,,,,,,,,,rf64_1_7.rst
landscape_release_1_7,2026-12-26 20:47,toa_top,release 1.7 landscape from a clean checkout: release 1.5's layout rebuilt byte for byte (landscape-identity); ECO rehearsal 41 of 41,,,,,,,,,rf64_1_7.rst
top_dev_1_8,2026-12-27 07:11,toa_top,base top on the held-through-rst_n register block and the bin-store derate: final (development build),0.1181,0.000,0.0211,0,0,,,,release_1_8.rst
top_dev_1_8_landscape,2026-12-27 07:11,toa_top,landscape top on the same inputs: final; u_solver/test_mode 316 ps without case analysis (limit 291),0.1592,0.000,0.0191,0,0,,,,release_1_8.rst
top_dev_1_8_rf64,2026-12-27 07:11,toa_top,memory derivative top on the same inputs: final; 12 spare clusters leave a cell 20.09 um from a spare,0.0673,0.000,0.0189,0,0,,,,release_1_8.rst
top_dev_1_8_rf64_13,2026-12-27 09:00,toa_top,memory derivative top with 13 spare clusters (0254f71): final; reach 19.35 um,0.1534,0.000,0.0194,0,0,6443,,,release_1_8.rst
top_dev_1_8_landscape_slew,2026-12-27 09:20,toa_top,landscape top with slew repair of the test ports switching: final; test_mode 303 ps after the placement's timing repair,0.1893,0.000,0.0201,0,0,,,,release_1_8.rst
top_dev_1_8_landscape_kept,2026-12-27 09:31,toa_top,landscape top with the test trees also kept from timing repair (3fc217e): final; test_mode 256 ps,0.1588,0.000,0.0195,0,0,5992,,,release_1_8.rst
solver_release_1_8,2026-12-27 07:28,toa_solver,release 1.8 base from a clean checkout of 435caba: sign-off PASS; byte for byte release 1.4's (base-identity),0.0515,0.000,0.0093,0,0,62488,,9.93,release_1_8.rst
top_release_1_8,2026-12-27 07:28,toa_top,release 1.8 base from a clean checkout of 435caba: sign-off PASS; make signoff passed; views,0.1241,0.000,0.0199,0,0,5968,,0.0,release_1_8.rst
solver_release_1_8_rf64,2026-12-27 09:07,toa_solver,release 1.8 memory derivative from a clean checkout of 0254f71: sign-off PASS,0.0465,0.000,0.0094,0,0,65915,,10.21,release_1_8.rst
top_release_1_8_rf64,2026-12-27 09:07,toa_top,release 1.8 memory derivative from a clean checkout of 0254f71: sign-off PASS (second invocation in the same folder); views,0.1628,0.000,0.0192,0,0,6443,,0.0,release_1_8.rst
solver_release_1_8_landscape,2026-12-27 09:40,toa_solver,release 1.8 landscape from a clean checkout of 3fc217e: sign-off PASS; byte for byte release 1.5's (landscape-identity),0.0455,0.000,0.0127,0,0,64181,,10.65,release_1_8.rst
top_release_1_8_landscape,2026-12-27 09:40,toa_top,release 1.8 landscape from a clean checkout of 3fc217e: sign-off PASS; views,0.1640,0.000,0.0182,0,0,5992,,0.0,release_1_8.rst
solver_release_1_8_rf64_f6029c6,2026-12-27 13:21,toa_solver,release 1.8 memory derivative from a clean checkout of f6029c6: sign-off PASS; byte for byte the run of 0254f71,0.0465,0.000,0.0094,0,0,65915,,10.21,release_1_8.rst
top_release_1_8_rf64_f6029c6,2026-12-27 13:21,toa_top,release 1.8 memory derivative from a clean checkout of f6029c6: sign-off PASS; make signoff passed; views checked; byte for byte the run of 0254f71,0.1628,0.000,0.0192,0,0,6443,,0.0,release_1_8.rst
