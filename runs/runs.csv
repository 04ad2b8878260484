run,date,source,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,utilization_pct,note
r01,2026-12-22,"working tree, RTL not hashed",floorplan (failed MPL-0065),,,,,,873075,59.6,plan outline 2556.48 x 1958.04 um; starting utilization too high; record r01_outline.rst
r02,2026-12-22,"working tree, RTL not hashed",global placement,-4.431,-153.07,-0.666,,,966123,53.57,first run on the derived outline; func mode at slow with ideal clocks; sweep_ctrl priority chain
r03,2026-12-22,"working tree, RTL sha1 4f4224b90b",detailed placement,-5.391,-161.97,-0.673,,,968376,53.61,global placement WNS -5.831 TNS -159.96; record r03_placed.rst
r04,2026-12-22,"working tree, RTL sha1 e1dc40a68c",detailed placement,-1.262,-44.58,-0.605,,,977169,53.77,global placement WNS -1.103 TNS -33.93; no setup repair in the placement flow; record r04_setup_repair.rst
r05,2026-12-22,"working tree, RTL sha1 b9a718c1bc",detailed placement,0.034,0.00,-0.677,,,956055,53.40,global placement WNS -0.579 TNS -6.49; setup repair after the resizer; record r05_placed.rst and r05_place.png
r06,2026-12-22,"working tree, RTL sha1 cd4d95d64a",global route (stopped),-0.040,,-3.206,287,,1021796,55,first clock tree; insertion 3.155 ns and skew 0.525 ns (placement estimate); scan_enable hold in the flow constraints; overflow at iteration 20 of 30; record r06_clock_tree.rst
r07,2026-12-22,"working tree, RTL sha1 5a94337b03",global route (stopped),-0.337,,0.040,1435,,1022801,55,scan_enable hold fixed (909 hold endpoints; hold buffers 1.29%); tree insertion 3.216 ns and skew 0.572 ns (placement estimate); overflow 443 at iteration 20 and 1435 at 25 at the channel mouths; record r07_channel_overflow.rst
r08,2026-12-22,"working tree, RTL sha1 5a94337b03",global route (stopped),-0.46,,0.03,3975,,,,channel blockages at 30%; overflow 3975 at iteration 10 over rec3 and the channel mouths; tree outlier 3.804 ns (placement estimate); record r08_channel_blockages.rst
r09,2026-12-22,"working tree, RTL sha1 5a94337b03",global route (failed GRT-0116),-0.45,,-0.06,22,,1038405,55,split clock gates and stagger delay cells; insertion 3.218 ns and skew 0.569 ns; stagger min gap 2.151 ns (placement estimates); hold buffers 1.38%; 22 horizontal overflows after 30 iterations; record r09_global_route.rst
r10,2026-12-22,"working tree, RTL sha1 5a94337b03",global route (stopped in repair),-1.368,-96.2,,0,,,,first global route with no overflow (Metal2 0.45 Metal3 0.3 Metal4 0.1 Metal5 0.1); setup repair on global routing parasitics diverged from -0.789 to -1.368 ns over 498 sweep engine endpoints; record r10_grt_repair.rst
r11,2026-12-22,"working tree, RTL sha1 5a94337b03",global route (stopped before detailed route),-2.667,-234.16,-0.118,0,,,,no overflow; setup repair left out at global routing; 489 failing setup endpoints in the sweep engine; hold -0.118 slow and -0.081 fast; record r11_global_route.rst and r11_grt.png
r12,2026-12-22,"commit 9143b44",global route (failed GRT-0116),-0.628,-24.0,,6,,,,two-stage extraction and per-word slot select; placement -0.108 (4 endpoints in the first extraction stage); after the tree -0.628 (14 endpoints in sweep_ctrl vec_pair); 6 overflows after 30 iterations; setup at global routing not measured; record r12_two_stage_extraction.rst
r13,2026-12-22,"commit 185ebe0 (RTL of 69beb31)",detailed route (stopped),-1.618,-62.98,0.050,0,694,,,"rebuilt from an empty build; after the tree -0.591 (2 endpoints), insertion 3.170 ns, skew 0.522 ns (placement parasitics); global route without overflow after more room on Metal3 and Metal5; setup and hold repaired again after antenna repair; detailed route stopped after 12 passes (Metal2 shorts in the sweep engine); scan_enable check failed (setup -3.250, hold -2.728 slow); record r13_first_route.rst"
r14,2026-12-22,"commit 37a8b2c (RTL of 69beb31)",GDS and whole sign-off,-2.852,-151.3,-0.322,0,0,1059300,,"cells padded by a site each side; scan_enable timed to its window; detailed route 0 faults in 28 min, 0 antenna nets; sign-off: LVS and DRC clean, setup -2.852 ns in the sweep engine (255 endpoints), electrical and clock misses, shift-mode D and func SCD misses cut after the run; own checks: insertion 4.400 ns and skew 1.494 ns on the sign-off extraction, stagger 2.163 ns fast, hold buffers 2.28%; record r14_signoff.rst and runs/signoff.csv"
r15,2026-12-23,"commit 3be8366 (RTL of 69beb31), repair round off",GDS and whole sign-off,-3.739,-133.8,-0.106,0,0,,,"split clock nets, roots held, trunk every 300 um; scan_enable timed to the group 3 edge in the flow; repair to a 1.5 ns transition bound; GRT -2.283 ns (250 endpoints), 0 overflow after Metal3 and Metal5 got more room; detailed route 0 faults, 0 antenna nets after 5 antenna rounds (1 h 48 min); repair round after routing stopped (RSZ-0075, DRT-1010) and switched off; sign-off: LVS and DRC clean, fanout and clock slew met, setup -3.739 ns, port skew 0.686 ns; own checks: insertion 4.403 ns, skew 1.242 ns, stagger 2.253 ns fast, hold buffers 1.52%, drop 1.84%; scan_enable setup -1.979 ns slow and transition -6.609 ns; shift simulation fails; record r15_split_clock_eco.rst"
r16,2026-12-23,"r15 routed database, flow of commit 9c85746 from the fill stage (repair round on)",GDS and whole sign-off,-1.903,-56.91,-0.063,0,19668,,,"repair on the routed extraction scaled as sign-off scales it (-3.739 ns before, equal to sign-off of r15), all wires removed, global route with access points (0 overflow), repair to -0.969 ns (estimate), second full route 0 faults in 17 passes, 5 antenna rounds leave 2 nets (2 h 33 min); sign-off: setup -1.903 ns (109 endpoints), hold -0.063 ns fast, shift met but -0.018 ns hold, slew 42 and capacitance 34 pins, port skew met, LVS clean, 19,668 minimum area faults that detailed routing did not report, DRC 51,443 minimum area faults; own checks: insertion 4.095 ns, skew 1.031 ns, stagger 1.772 ns fast, hold buffers 2.42%, drop 1.65%, scan_enable slow setup -0.632 ns, transition met, shift simulation fails slow and passes fast; repair round switched off again; record r16_routed_repair.rst"
r17,2026-12-23,"commit 6a0e14d (RTL of 69beb31), repair round off",GDS and whole sign-off,-0.679,-7.923,-0.050,0,0,1089800,,"sweep control gathered in band CD before a second global placement, estimates scaled as sign-off scales capacitance; e1 (scaling alone) overflowed at global routing (12); GRT -0.218 ns (19 endpoints), 0 overflow; detailed route 0 faults, 0 antenna nets in 24 min; sign-off: routing, antenna, DRC and LVS clean, setup -0.679 ns (39 endpoints), hold -0.050 ns slow at rec3 BIST data pins, slew 32 and capacitance 35 pins, clocks met; own checks: insertion 4.100 ns, skew 1.055 ns, stagger 2.406 ns fast (met), hold buffers 1.53%, drop 1.31%, scan_enable slow setup -0.062 ns, shift simulation fails at both corners; in-session extraction found to drop minimum area patches; record r17_gathered_sweep.rst"
r18,2026-12-23,"r17 routed database, flow of commit f80298b from the fill stage (repair round on), checks of commit 6d09f91",GDS and whole sign-off,-0.280,-1.645,0.026,0,0,1104500,,"repair round: extraction in its own process scaled as sign-off, repair with 0.4 ns setup margin and no hold repair from scan_enable, changed nets routed globally with all other nets keeping their guides, every net routed again in detail along the guides (37 min, 0 faults, 1 antenna net after 5 rounds); tries v4 (changed nets only among kept wires: 485 Metal2 shorts) and v5 (rip-up of the shorts' nets: 524) stopped, v6 (margin 0.15, hold repair at scan_enable) -0.328 ns; sign-off: setup -0.280 ns (12 endpoints), hold met, slew 19 and capacitance 10 pins, 1 antenna net, routing, DRC and LVS clean; own checks: insertion 4.134 ns, skew 1.105 ns, stagger 2.403 ns fast (met), hold buffers 2.16%, drop 1.31%, scan_enable window met at both corners, shift simulation passes at both corners; record r18_routed_repair_guides.rst"
r19,2026-12-24,"make signoff on commit dfd6b63 in a clean clone (stages to routing from 890ef37, same inputs; RTL of 69beb31)",GDS and whole sign-off,-0.025,-0.025,0.023,0,0,1107250,,"first run built by make from a clean clone through every stage, the repair rounds, GDS, the whole signoff run and every project check; GRT -0.218 ns (19 endpoints) and routed -0.679 ns as r17; repair round run twice, the moved cells' nets estimated again after legalization (up to 264 um moves), the second round's EST-0104 fixed by a placement estimate before its extraction; round 1 -0.322 ns (10 endpoints), round 2 -0.025 ns (1 endpoint), 0 antenna nets, 0 routing faults; sign-off: setup -0.025 ns, hold met (+0.023 ns fast), slew 23 and capacitance 9 pins at the slow corner, antenna, routing, DRC and LVS clean, the stale antenna pending row the only failure; own checks: insertion 4.151 ns, skew 1.094 ns, stagger 2.413 ns fast, hold buffers 2.22%, drop 1.31%, scan_enable window and shift simulation pass; try with no legalization padding -0.709 ns at four threads, not kept; record r19_make_signoff.rst"
r20,2026-12-24,"make signoff on commit eddc902 in a clean clone, one make call, eight threads (RTL of 37e422a, two extractors)",GDS and whole sign-off,0.228,0.000,0.088,0,0,1022630,52.04,"two run extractors (37,335 cells), outline 2,677.44 x 2,305.80 um; tie split before the sweep gather, memory pins buffered, constant-driver nets repaired by name; clock nets on Metal4 and Metal5 with a double width and spacing rule, two-buffer trunks, 16x drivers after group muxes and clock gates (GRT insertion 3.015 ns, skew 0.821 ns, estimate); GRT setup 0.000 ns, routed -0.478 ns (11 endpoints), round 1 -0.160 ns, round 2 met; sign-off: setup +0.228 ns, hold +0.088 ns, 0 slew, capacitance and fanout pins, routing, antenna, DRC and LVS clean, SIGNOFF FAIL only on the stale slack and electrical pending rows; own checks: insertion 3.034 ns, skew 0.802 ns, stagger 1.999 ns fast group 2 to 3 (fail), drop 1.36%, hold buffers 1.93%, scan_enable window and shift simulation pass; 2 h 53 min; record r20_make_signoff.rst"
r21,2026-12-24,"make signoff on commit e36a41f (release 1.0) in a clean clone, one make call, eight threads, then make views",GDS and whole sign-off,0.228,0.000,0.088,0,0,1022630,52.04,"same flow as r20 (database hashes equal at every stage); slack and electrical pending rows removed; SIGNOFF PASS, 28 items; own checks: clock tree 3.034 ns and 0.802 ns and stagger 1.999 ns fast fail, all others pass; make views passes (7 min 20 s); make signoff 2 h 41 min; --release not run, the block is not signed off; record r21_release.rst"
r22,2026-12-24,"make signoff on commit 523ca18 in a clean clone, one make call, eight threads",GDS and whole sign-off,0.060,0.000,0.068,0,0,1024130,52.04,"r21's flow up to detailed routing (database hashes equal); first repair round balances the clock tree on its extraction (28 pads out of 27 trees, bound 2.770 ns); stagger check leaves antenna diodes out; SIGNOFF PASS, 28 items; own checks all pass: insertion 2.784 ns, skew 0.553 ns, closest stagger gap 2.397 ns fast, drop 1.36%, hold buffers 2.13%; make signoff 2 h 20 min; then make views passes and signoff --release passes (29 items), release 1.1; record r22_clock_balance.rst"
r23,2026-12-24,"make signoff on commit 67fc38b in a clean clone beside the locked limits, one make call, eight threads",GDS and whole sign-off,0.134,0.000,0.066,0,0,1051289,52.04,"spare cells (87 clusters, 1,479 cells, 1.71% of cell area); clock clusters within memory-row bands (51 gate copies); placer timing view without unloaded ports; ECO legalization without channel blockages (largest move 190.0 um, r22 300.1 um); SIGNOFF FAIL: electrical, 3 capacitance pins (ECO stopped after round 1 with timing met); shift-sim FAIL on 1,131 SDF errors of open spare outputs (script fixed in 0b65590); all other own checks pass: insertion 2.679 ns, skew 0.566 ns, closest stagger gap 2.443 ns fast, drop 1.39%, hold buffers 1.86%; 2 h 28 min; views and release not run; record r23_spare_cells.rst"
r24,2026-12-25,"make signoff on commit 8f1e877 in a clean clone beside the locked limits, one make call, eight threads",GDS and whole sign-off,0.248,0.000,0.081,0,0,1058710,52.04,"r23's flow with a second repair round while a capacitance limit is broken and the SDF of open spare outputs left out; SIGNOFF FAIL: electrical, 2 capacitance pins after round 2 (fanout40927/X 317.3 fF, dout_b[6] flop Q 304.1 fF); all own checks pass: insertion 2.675 ns, skew 0.580 ns, closest stagger gap 2.443 ns fast, drop 1.39%, hold buffers 1.91%; 3 h 11 min; views and release not run; record r24_release_1_2.rst"
r25,2026-12-25,"make signoff on commit bf48576 (branch release-1.2) in a clean clone beside the locked limits, one make call, eight threads",GDS and whole sign-off,-0.152,-0.152,0.059,0,0,,52.04,"r24's flow with 25% capacitance margin and up to three repair rounds; rounds left 3, 2 and 1 capacitance pins on the routed extraction; SIGNOFF FAIL, 26 passed: electrical (sweep/rec/g_collar[3].collar/dout_b[6] Q 316.9 fF), parasitics (spare_sweep_rec_6_tielo1_net partial) and slack (clock gating check out_valid to u_offset_gate/u_cell_group3_part1, -0.152 ns); own checks that ran passed: hold buffers 1.96%, drop 1.39%, shift-sim, gatesim-final, xcheck-final; record r25_release_1_2.rst"
r26,2026-12-25,"make signoff on commit 3bf8a0a (branch release-1.2) in a clean clone beside the locked limits, one make call, eight threads",repair stage (failed DRT-0352),-0.133,-6.737,0.062,1,,,52.04,"r25's route; each repair round buffers drivers over 85% of their capacitance limit on its extraction (44, 2, 2) and splits tie nets whose extraction is open; capacitance pins over after rounds 1 and 2: 2 and 2 (r25: 3 and 2), open nets 1 then 0; setup repair in round 2 took the flow's setup to -0.133 ns (scan_enable to SCE); round 3's global route overflowed on one net (sweep/step_class[197]) and detailed routing stopped with DRT-0352; no sign-off verdict, own checks, views or release; figures from the flow's own extraction at the slow corner; record r26_release_1_2.rst"
r27,2026-12-25,"make signoff on commit 5cf8830 (branch release-1.2) in a clean clone beside the locked limits, one make call, eight threads",repair stage (stopped),,,,,,,52.04,"same detailed route as r24 and r25 (5_2_route.odb checksum equal); stopped in its first repair round because the pending rows it carried would have failed sign-off under nothing failing; no figures kept (logs lost with the machine); record in r28_release_1_2.rst"
r28,2026-12-25,"make signoff on commit c4626ac (branch release-1.2) in a clean clone beside the locked limits, one make call, eight threads, then make views and signoff --release at 82673f6",GDS and whole sign-off,0.234,0.000,0.029,0,0,1053900,52.04,"release 1.2: repair rounds after the first mend only what their extraction shows (round 1: 44 capacitance buffers, setup met, 1 pin and 1 open tie net left; round 2: 3 capacitance buffers and a tie split, no design or timing repair); SIGNOFF PASS, 29 items, lock check in; own checks all pass: insertion 2.684 ns, skew 0.586 ns, largest tree spread before the balance 0.222 ns, closest stagger gap 2.431 ns fast, drop 1.39%, hold buffers 1.86%, chains 483 to 484; worst setup path sel_offset[31] to extractor 0 with 0.178 ns of skew against it; largest legalization moves 195.8 um (round 1, from a memory) and 12.8 um (round 2); 6_final.odb 659267387f36c0c9b8cd7ec4728d3244; 3 h 48 min; make views passes, signoff --release passes (30 items), release 1.2; record r28_release_1_2.rst"
r29,2026-12-25,"make signoff SIGNOFF_ARGS=--record on commit a748de3 (branch main) in a clean clone beside the locked limits, one make call, eight threads, then make views and signoff --release on the same build",GDS and whole sign-off of release 1.3 (metal only),-2.165,-57.94,0.043,0,1,1053900,52.04,"closing run of release 1.3: base rebuilt equal to run r28 at every stage (6_final.odb 659267387f36c0c9b8cd7ec4728d3244, base-checksum pass); change made with trial m5's stage, final database equal to trial m5's (8bc734f3479a4e9ffa8e247876bcb04a); SIGNOFF OPEN, 26 passed, open: slack (bank1/tag_repeat[0] to live/tag_word[27], 54 endpoints), antenna (live/_0378_ 453.66), routing and lvs (Metal2 short eco_live__0393 with spare_bank6_1_tielo0_net); frozen, equiv, drc, gatesim pass; gds-compare pass (Metal1-5, Via1-4, 0 cells moved); own checks pass but shift-sim (3 joined-input spares not annotated by the simulator, check fixed after the run); 3 h 38 min; not signed off; record r29_release_1_3.rst"
r30,2026-12-26,"make signoff SIGNOFF_ARGS=--record on commit 3aa6951 (branch main) in a clean clone beside the locked limits, one make call, eight threads",repair stage (stopped in round 3),-1.351,-10.752,-0.307,0,0,,52.39,"release 1.4 (current RTL laid out again): global route -0.448 ns, detailed route 0 violations in 43.5 min; repair rounds diverged (extraction after round 1 -0.807 ns, after round 2 -1.351 ns on 30 endpoints) through delay cells in fanout trees and buf_1 rebuffer chains; stopped at 08:32"
r31,2026-12-26,"run r30's clone moved to commit 7f1d8cc (delay cells barred from design and setup repair), make signoff SIGNOFF_ARGS=--record from the repair stage on, eight threads, then make views and signoff --release",GDS and whole sign-off of release 1.4,-1.073,-2.428,0.081,0,0,1074079,52.39,"SIGNOFF FAIL, 27 passed; failed: slack (4 sweep_ctrl vec_pair endpoints, func and bist, slow) and parasitics (spare_sweep_ctrl_11_tielo0_net open after the last round); rounds -0.462, -0.774, -1.073 ns through buf_2 rebuffer chains; every own check passed but the spare report self-test (needs a spare in use)"
t1,2026-12-26,"trial: commit de640a8's repair stage and make finish on a copy of run r30's results through detailed routing, own clone, eight threads; sign-off --only slack,parasitics,electrical,routing,antenna",GDS (trial),-0.249,-0.384,,0,0,,52.39,"chained repeaters taken out of failing setup paths (0 found) and no buffering in setup repair after round 1; rounds -0.462, -0.323, -0.249 ns on 3, 2, 2 vec_pair endpoints; parasitics, electrical, routing and antenna pass; DRC, LVS and own checks not run"
r33,2026-12-26,"make signoff SIGNOFF_ARGS=--record on commit 37f0f67 (branch main) in a clean clone beside the locked limits, one make call, eight threads; clone moved to 3b045b7 (empty signoff/pending) and 9b4464b (reset check unrolls loops for Icarus), make signoff run again on the same flow results, then make views and signoff --release",GDS and whole sign-off of release 1.5,0.071,0,0.058,0,0,1073419,52.42,"SIGNOFF PASS, 29 passed; release 1.5 (same-age dispatch mend, full-adder run-end counts in sweep_ctrl): global route -0.083 ns (27 endpoints), detailed route 0 violations in 61 min, extraction -0.518 ns; round 1 -0.082 ns on 4 step_order endpoints through a 33-rebuffer chain, round 2 took out 25 chained repeaters and met (+0.071 ns, hold +0.058 ns), no round 3; first make signoff failed the RTL reset check at compile (Icarus) and was stopped in DRC; every own check passed on the second; record r33_release_1_5.rst"
r34,2026-12-26,"make signoff SIGNOFF_ARGS=--record on branch commit c7e2eaa (rank-stage counts in carry-save form, not on main) in a clean clone beside the locked limits, eight threads, beside run r33",repair stage (stopped in round 1),-0.574,-3.574,-0.302,0,0,,,"global route -0.103 ns on 3 endpoints; detailed route extraction -0.574 ns (19 endpoints); stopped once run r33 met timing"
