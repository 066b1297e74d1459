run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,notes
synth-1,2026-12-23,uncommitted,synthesis,-217.5,-16139.5,,,,11795.8,79854,"SS ideal clocks before repair; every lane held the whole coefficient ROM; SLVT 7.6%"
synth-2,2026-12-23,uncommitted,synthesis,-82.9,,,,,8362.6,42279,"SS ideal clocks before repair; lane constant joined after the index register; SLVT 5.7%"
synth-3,2026-12-23,uncommitted,synthesis,-33.9,-693.2,,,,8363.2,40988,"SS ideal clocks before repair; clock tree depth not lent to ports; effort high; SLVT 2.6%; 62 failing endpoints in the lane multipliers"
place-1,2026-12-23,35d620c,placement,38.0,0.0,,0,,6240.0,42830,"bank columns, SS ideal clocks, 5% OCV; rows arrangement 26.4 ps with 39% longer bank nets (place-1.rst)"
route-1,2026-12-23,40957ba,cts,19.5,0.0,15.0,,,,,"estimated wires; insertion SS 268 ps, skew 35 ps; 482 hold buffers (route-1.rst)"
route-1,2026-12-23,40957ba,global route,19.4,0.0,15.0,0,,,,"658 hold buffers"
route-1,2026-12-23,40957ba,final,23.0,0.0,12.8,0,0,6359.3,43824,"extracted; insertion SS 230 ps, skew 32 ps (route-1 layout)"
signoff-1,2026-12-23,uncommitted,sign-off,25.3,0.0,13.5,0,0,6356.0,43807,"full run: electrical failed on scan_out port buffers, record had no row; IR drop 2.48% (signoff.rst)"
route-2,2026-12-23,35d620c,final,17.1,0.0,8.5,0,0,,43844,"scan_out gated by scan_en behind a port buffer; sign-off slack and electrical pass, setup 23.4 ps, hold 8.5 ps"
signoff-2,2026-12-23,uncommitted,sign-off,23.4,0.0,8.5,0,0,6360.5,43844,"route-2 layout; every check passed but record (no row yet); bench mid-edit"
signoff-3,2026-12-23,1012b6d,sign-off,23.4,0.0,8.5,0,0,6360.5,43844,"route-2 layout, --record; SIGNOFF PASS; IR drop 2.48%, power 50.8 mW, latency 215 ps, skew 15.5 ps"
signoff-4,2026-12-23,40a34fd,sign-off,23.4,0.0,8.5,0,0,6360.5,43844,"make signoff from a clean clone; layout equal to route-2; SIGNOFF PASS with record; own checks pass; clock report insertion 233 ps, skew 33 ps"
signoff-5,2026-12-23,de5212d,sign-off,23.4,0.0,8.5,0,0,6360.5,43844,"make signoff --record from a clean clone; layout equal to route-2; 9 of 9 faults caught; SIGNOFF PASS, lock not reachable from the clone"
release-1.0,2026-12-23,cf2af95,sign-off,23.4,0.0,8.5,0,0,6360.5,43844,"make signoff --release and make handoff from a clean clone; SIGNOFF PASS, 30 passed, lock compared, 9 of 9 faults, record within bounds"
eco1-synth,2026-12-23,272766a,synthesis,,,,,,,40977,"patched copy (ERR_BLOCK), release script; 33 registers more; SS ideal clocks before repair"
eco1-route,2026-12-23,272766a,final,17.1,0.0,8.7,0,0,6394.3,44111,"ECO on the routed 1.0 database: 363 cells added, 96 removed, 0 moved or resized, 703 nets rerouted by the stage; clock report insertion 233.5 ps, skew 33.4 ps (eco-1.rst)"
eco1-signoff,2026-12-23,uncommitted,sign-off,23.6,0.0,8.5,0,0,6394.3,44111,"chenab_itx-eco1 --record on eco1-route; SIGNOFF PASS, 30 passed, frozen judged, 9 of 9 faults; nets rerouted 838; bench patch before its last edit"
signoff-6,2026-12-23,a831646,sign-off,23.6,0.0,8.5,0,0,6394.3,44111,"make signoff from a clean clone: 1.0 layout equal to the release list, SIGNOFF PASS for chenab_itx (30 passed) and chenab_itx-eco1 (31 passed), own checks of both pass; figures of the ECO"
release-1.1,2026-12-23,a831646,sign-off,23.6,0.0,8.5,0,0,6394.3,44111,"chenab_itx-eco1 --release from a clean clone, SIGNOFF PASS 31 passed, 9 of 9 faults, record 19 of 19; make handoff passed at c04e828 (release-1.1.rst)"
g12-synth-1,2026-12-23,5e62b7e,synthesis,-55.9,-1579.9,,,,8420.4,41515,"833 ps, folded 1.1 sources; SS ideal clocks before repair; latest path through the coefficient ROM; SLVT 4.5% (g12-trial.rst)"
g12-trial,2026-12-23,5e62b7e,final,17.7,0.0,10.9,0,,,,"833 ps on a die sized from the netlist (163.728 x 102.330 um, 52.88%); placed +34.9 ps"
g12-place-1,2026-12-23,d840649,placement,36.2,0.0,,0,,6324.8,43368,"1.0 die and pins from release_1.0_outline.def, 53.45% at the floorplan; every class meets (g12-trial.rst)"
g12-route-1,2026-12-23,d840649,final,9.7,0.0,13.6,0,,,44659,"1.0 grid; S3 Booth products +9.7 ps, S4 sum +14.9 ps, resid_ready +19.0 ps; SLVT 5.0%"
g12-1,2026-12-24,3194e2d,sign-off,18.6,0.0,13.4,0,0,6453.1,,"whole run on g12-route-1 (1.0 grid): 28 passed; frozen (start without cells), goals (IR 2.80% on VSS, goal 2.48%) and record (no rows) failed; power 57.73 mW (g12-grid.rst)"
g12-route-2,2026-12-24,3194e2d,final,16.8,0.0,8.4,0,0,,44365,"M7 straps at 9.6 um; clock report insertion 230.2 ps, skew 31.9 ps at SS; SLVT 7.0%"
g12-2,2026-12-24,3194e2d,sign-off,21.1,0.0,7.2,0,0,6423.6,44365,"--record on g12-route-2: SIGNOFF PASS, 30 passed; IR 1.66% VSS, 1.60% VDD; power 57.64 mW; 9 of 9 faults; mutants 29 of 30, 18 of 20"
release-2.0,2026-12-24,2ef01d2,sign-off,21.1,0.0,7.2,0,0,6423.6,44365,"make signoff --release from a clean clone: layout equal to g12-route-2, SIGNOFF PASS 31 passed, lock compared, 9 of 9 faults, record 19 of 19, own checks pass; make handoff passed, LEF equal to 1.0's (release-2.0.rst)"
g21-route-1,2026-12-24,15fdeb3,final,15.8,0.0,12.4,0,0,,45339,"48 spare clusters (672 cells, 72.8 um2) fixed before global placement; flow's own timing; clock report insertion 231.8 ps, skew 35.3 ps at SS; SLVT 5.5%; utilization 53.90% at the floorplan (g21-spares.rst)"
g21-1,2026-12-24,15fdeb3,sign-off,22.9,0.0,12.3,0,0,6517.1,45339,"whole run on g21-route-1: SIGNOFF PASS, 31 passed; hold +12.9 ps func, +12.3 ps shift at FF; IR 1.66% VSS, 1.61% VDD; power 57.95 mW, clock 4.87 mW (g21-spares.rst)"
g21-2,2026-12-24,6ec0d31,sign-off,22.9,0.0,12.3,0,0,6517.1,45339,"--record on g21-route-1: SIGNOFF PASS, 30 passed, 17 rows of chenab_itx_g12 rewritten; rtl 797 of 20,499 points on random cycles (signoff.rst)"
drill-1,2026-12-24,6ec0d31,sign-off,22.9,0.0,12.3,0,0,6517.1,45339,"metal-only ECO drill on g21-route-1, configuration chenab_itx_g12-drill with --record: SIGNOFF PASS, 29 passed; frozen 12 of 12, cells added/removed/moved/resized 0, nets rerouted 5 (eco-drill.rst)"
release-2.1,2026-12-24,b9e5643,sign-off,22.9,0.0,12.3,0,0,6517.1,45339,"make signoff --release from a clean clone: layout equal to g21-route-1, SIGNOFF PASS 31 passed, lock compared, 9 of 9 faults, record 19 of 19, own checks pass; make handoff passed, LEF equal to 1.0's, handoff-check-bad 36 of 36 (release-2.1.rst)"
rehearsal-1,2026-12-24,797a524,sign-off,22.9,0.0,12.3,0,0,6517.1,45339,"function-neutral branch on the long net net3118 (spare_52_7_nand0/A), configuration chenab_itx_g12-rehearsal with --record: SIGNOFF PASS, 29 passed; frozen 12 of 12, cells 0, nets rerouted 2; branch 5.48 um, old wire kept; load setup at SS -7.2 ps, hold at FF +2.6 to +3.2 ps (eco-rehearsal.rst)"
eco2-1,2026-12-24,207bca8,sign-off,22.9,0.0,12.3,0,0,6517.1,45339,"release 2.2 (DONE_ON_IDLE) as a metal-only ECO on g21-route-1, configuration chenab_itx_g12-eco2: 30 passed, record failed for want of rows; frozen 11 of 11, cells 0, nets rerouted 25, faults 6 of 6, own checks pass (eco2.rst)"
eco2-2,2026-12-24,678bae5,sign-off,22.9,0.0,12.3,0,0,6517.1,45339,"the same layout as eco2-1 with --record: SIGNOFF PASS, 30 passed; rows of chenab_itx_g12-eco2 written; faults 6 of 6 (eco2.rst)"
release-2.2,2026-12-24,c44df4b,sign-off,22.9,0.0,12.3,0,0,6517.1,45339,"make signoff --release from a clean clone: both layouts byte for byte those recorded, SIGNOFF PASS chenab_itx_g12 31 passed and chenab_itx_g12-eco2 31 passed, faults 9 of 9 and 6 of 6, record 19 of 19 each, own checks pass; make eco2-handoff passed, LEF equal to 1.0's, handoff-check-bad 35 of 36 at the release commit and 36 of 36 at 4564683 (release-2.2.rst)"
g30-spares-1,2026-12-24,67132c2,global route,8.6,0.0,14.6,0,,,,"FF hold; 10 by 7 spare grid and one reach cluster, 67 clusters; placed +23.9 ps; routed DRC 0, final SS +12.6 ps, FF hold +10.4 ps; spare report failed on the clock vote of spare_72_5 (4 to 4) after routing (g30-spares.rst)"
g30-spares-2,2026-12-24,6bd176a,placement,36.4,0.0,,0,,6420.6,44468,"67 clusters (938 cells, 101.6 um2), module clusters among registers of their own clock; farthest logic cell 14.17 um along x plus y; clock-gate enables +399.5 ps, none from a port; utilization 53.48% without spares, 54.11% with (g30-spares.rst)"
g30-spares-2,2026-12-24,6bd176a,global route,14.6,0.0,12.9,0,,,,"FF hold; usage 17.89%, 740 hold buffers"
g30-spares-2,2026-12-24,6bd176a,final,18.7,0.0,10.2,0,0,,,"flow's timer, FF hold; spare report and floorplan check pass on the routed DEF, farthest logic cell 14.17 um (g30-spares.rst)"
spares-try,2026-12-24,6bd176a,sign-off,24.0,0.0,10.3,0,0,,,"--only slack,electrical on the routed layout of g30-spares-2: slack 36 of 36, electrical 13 of 13; no other sign-off check run; own checks pass, own-checks-bad 19 of 19 (g30-spares.rst)"
g30-gating-synth-0,2026-12-24,a0e8b64,synthesis,-38.3,-1097.0,,,,8425.3,41594,"SS ideal clocks before repair; before register clock gating; 6560 flops, 10 clock gates (g30-gating.rst)"
g30-gating-synth-3,2026-12-24,594a1dd,synthesis,-46.8,-860.8,,,,7970.9,36692,"SS ideal clocks before repair; 53 register clock gates added, hold selects removed; 6560 flops, 63 clock gates (g30-gating.rst)"
g30-gating-place-1,2026-12-24,0000a3e,placement,28.1,0.0,,0,,6027.0,40074,"input and output buffer gated; clock-gate enables +271.7 ps (g30-gating.rst)"
g30-gating-place-3,2026-12-24,594a1dd,placement,25.4,0.0,,0,,5961.4,39446,"every datapath gate; clock-gate enables +265.4 ps, none of 63 from a port; utilization 50.64%; scan shift passes (g30-gating.rst)"
g30-gating-route-1,2026-12-24,08e6846,final,16.0,0.0,10.6,0,0,,,"flow's timer, FF hold; every datapath gate; 3458 hold buffers after global route (740 in g30-spares-2), mostly at scan inputs of gated entries; clock report passes, skew 35.8 ps at SS (g30-gating.rst)"
gating-power,2026-12-24,08e6846,sign-off,,,,,,,,"--only power on the routed layout of g30-gating-route-1: power 4 of 4; standard cells 18.74 mW (24.72 mW in g21-2), power_mw 51.97; no other sign-off check run (g30-gating.rst)"
g30-base,2026-12-24,a0e8b64,sign-off,11.1,0.0,10.3,0,0,,,"the folded tree of release 2.2 through the unchanged 2.1 flow; flow timer figures; every check that ran passed but the goals: cell_power_mw 24.743 (at most 22.2), power_mw 57.968 (at most 55.5); stopped after goals for want of memory, faults and record not run (g30-base.rst)"
g30-base-power,2026-12-24,a0e8b64,sign-off,,,,,,,,"--only power on the layout of g30-base: 57.968 mW, standard cells 24.743 mW (flops 11.284, combinational 8.645, clock 4.813); breakdown and ranking in g30-power.rst"
int-power,2026-12-24,06af281,sign-off,14.0,0.0,10.2,0,0,,,"--only power on the first routed layout with every clock gate (flow timer figures, FF hold): 51.437 mW, standard cells 18.208 mW (flops 6.452, combinational 8.489, clock 3.268); 3,397 hold buffers, most on scan links between gated clocks"
int-power-stitch,2026-12-24,a60d186,sign-off,15.1,0.0,13.0,0,0,,,"--only power with the flops of each gated clock stitched together: 51.410 mW, standard cells 18.180 mW (flops 6.488, combinational 8.441, clock 3.251); 502 hold buffers"
int-clocks,2026-12-24,aeb61b2,sign-off,15.9,0.0,14.4,0,0,,,"--only clocks,slack on the layout with the fabric clock's gated nets built first: clocks 16 of 16 (first g30-1 start: 174 ps of clock slew at 47 fabric pins), slack 36 of 36; flow timer figures (g30-1.rst)"
g30-1,2026-12-24,aeb61b2,sign-off,15.9,0.0,14.4,0,0,,,"release 3.0's gated layout with --record, flow timer figures; every reported check passed, goals 9 of 9: standard cells 18.16 mW, whole 51.39 mW (sums of the instance table); faults and record not finished when recorded; spare report fails on the clock vote of spare_67_4, reach 14.15 um; utilization 50.68% (g30-1.rst)"
spares-revote,2026-12-24,9b94dae,route,18.3,0.0,14.2,0,,,,"make route THREADS=8 with the spare clusters' clock voted again on the global placement: spare_67_4 on clk_core (7 of 8 core registers), spare_71_7 moved 1.1 um to spare_72_6 (8 of 8 fabric at global placement, 7 of 8 routed); spare report passes, reach 13.99 um; 237 hold buffers; clock report SS clk_core insertion 259.4 ps max, skew 32.5 ps; flow timer figures, FF hold; layout byte-equal to release-3.0's"
release-3.0-trial,2026-12-24,9b94dae,sign-off,25.7,0.0,13.5,0,0,6168.8,40766,"make signoff SIGNOFF_ARGS=--release in a clean clone: layout byte-equal to spares-revote; 30 checks passed (faults 18 of 18, goals 9 of 9, standard cells 18.255 mW, whole 51.484 mW), record failed against release 2.1's rows of runs/signoff.csv (cell area, power, synthesized cells, excepted endpoints; cell_power_mw not recorded); every own check passed; make handoff passed with the LEF equal to 1.0's, make handoff-check-bad 36 of 36"
record-30,2026-12-24,9b94dae,sign-off,25.7,0.0,13.5,0,0,6168.8,40766,"--only bench,size,placement,routing,power,slack,constrained,exceptions,goals --record on the layout of spares-revote: wrote the 18 recorded figures of chenab_itx_g12 to runs/signoff.csv; goals ended in an error only for the IR figure that --only left out; power breakdown runs/release-3.0-power.inc"
release-3.0,2026-12-24,5ec9fbb,sign-off,25.7,0.0,13.5,0,0,6168.8,40766,"make signoff SIGNOFF_ARGS=--release in a clean clone, 8 threads, 1 h 30 min: SIGNOFF PASS, 31 passed, goals 9 of 9 (standard cells 18.255 mW, whole 51.484 mW, IR 1.62%), faults 18 of 18, record 20 of 20; layout byte-equal to spares-revote; every own check passed; make handoff passed with the LEF equal to 1.0's, make handoff-check-bad 36 of 36 (release-3.0.rst)"
c40-1,2026-12-25,uncommitted,route,18.4,0.0,14.3,0,0,,,"compact derivative, first outline 153.792 x 96.12 um (56.96% at the floorplan), 6.0 um channels, array centre 0.34 0.44: placed setup +31.6 ps, global route usage 21.25% with no overflow, so the outline stands; routed clean, flow timer figures; spare report failed on two inverters that setup repair put on the scan link of spare_131_83 (c40.rst)"
dropin-try,2026-12-25,caf365b,route,,,,,,,,"the drop-in rebuilt into a scratch folder after the product split and the spare-link mark around setup repair: floorplan DEF, final DEF, netlist and GDS equal to release 3.0's (dropin-compare 4 of 4); a first try with the mark from global placement on had changed 6 hold buffers and failed it"
c40-2,2026-12-25,caf365b,sign-off,16.9,0.0,11.5,0,0,6172.0,40857,"compact derivative with the spare-link mark, --record, 42 min, peak 15.3 GiB in use: 29 passed, goals 8 of 8 (die 14,782 um2, standard cells 18.274 mW, whole 51.503 mW, IR 2.12%), faults could not run (the clean copy lacked 3_place.v in a project over 3 GB), 18 figures recorded; every own check passed (spare reach 12.58 um, clock report SS 269.5 ps and 32.4 ps) (c40.rst)"
c40-faults,2026-12-25,99c0938,sign-off,,,,,,,,"--only faults on c40-2's layout with needs = [build/compact/flow/3_place.v]: gate_scan_closed caught, 1 of 1"
ci-40,2026-12-25,99c0938,CI,,,,,,,,".ci/run in a clean clone with an empty home folder, 8 threads: passed in 14 min 0 s; the drop-in's floorplan DEF equal to release 3.0's, the derivative placed and checked"
release-4.0,2026-12-25,3e24ce4,sign-off,16.9,0.0,11.5,0,0,6172.0,40857,"make signoff SIGNOFF_ARGS=--release in a clean clone, 8 threads, 134 min: chenab_itx_g12 SIGNOFF PASS (31 passed, faults 18 of 18, record 20 of 20, 80 min, at most 33.4 GiB in use; layout byte-equal to release 3.0's, dropin-compare 3 of 3) and chenab_itx_g12_compact SIGNOFF PASS (31 passed, goals 8 of 8: die 14,782 um2, standard cells 18.274 mW, whole 51.503 mW, IR 2.12%; faults 1 of 1, record 20 of 20, 48 min, at most 16.6 GiB); every own check of both passed; make handoff for both (drop-in views equal to 3.0's, LEF equal to 1.0's; derivative's named chenab_itx_compact); figures in this row are the derivative's (release-4.0.rst)"
ci-41,2026-12-25,66e281c,CI,,,,,,,,".ci/run in a clean clone with an empty home folder, 8 threads, on the release record's commit: passed in 14 min 27 s"
c50-drop,2026-12-25,uncommitted,analysis,,,,,,,,"static drop of release 4.0's compact layout solved again outside sign-off with its decks' inputs, reproducing its voltage files; cause of 2.12% against the drop-in's 1.62%: the M8 straps' phase against the lower SRAM row (moved 5.664 um with the smaller core); M8 in the drop-in's phase gave 1.60%, M7 or M9 phase and cell density not the cause (c50.rst)"
c50-1,2026-12-25,uncommitted,route,23.4,0.0,14.0,0,0,,41028,"memory derivative, bank row of mirrored pairs in the northeast corner with four 6.004 um channels, M7 offset 2.08 um: 56.65% at the floorplan, placed setup +25.8 ps (SRAM read class +128.0 ps), placement estimate 18.45% with no overflow, global route 19.61% with no overflow, routed clean; flow timer figures; partial sign-off setup +31.1 ps, hold +13.2 ps, IR 1.12% VDD and 1.72% VSS (c50.rst)"
c50-alt,2026-12-25,uncommitted,place,34.3,,,0,,,,"alternative bank row centred on the north edge (BANK_ARRANGEMENT=north_row_centre): transpose wiring 4,120 um against 3,942 um, placement estimate 19.34% against 18.45%, SRAM read class +115.6 ps; a lane cluster east of the row adds a hot spot, so the northeast row was kept (c50.rst)"
c50-faults-1,2026-12-25,uncommitted,sign-off,,,,,,,,"--only faults on c50-1's layout: the three bank faults caught, the build of gate_scan_closed stopped in the spare stage (no free place with fabric registers within the search reach); the stage now searches twice as far (c50.rst)"
c50-2,2026-12-25,40757db,sign-off,31.1,0.0,13.2,0,0,6182.4,41028,"memory derivative rebuilt on a new machine, --record, 46 min, at most 21.3 GiB in use: SIGNOFF FAIL with 29 passed and frozen stopped (its start, the compact's outline file, holds no cell); goals 9 of 9 (die 14,782 um2, standard cells 18.335 mW, whole 51.507 mW, IR 1.72%), faults 4 of 4, mutants 28 of 30 and 19 of 20, 18 figures recorded; every own check passed (spare reach 14.66 um, clock report SS 250.2 ps mean and 32.7 ps skew) (c50.rst)"
c50-3,2026-12-25,d97a2d8,sign-off,,,,,,,,"--only frozen on c50-2's layout from the start that make frozen-start writes (the compact's outline file with the eight SRAMs): 4 of 4 items passed (c50.rst)"
ci-50,2026-12-25,c203795,CI,,,,,,,,".ci/run in a clean clone with an empty home folder, 8 threads, on the landing that adds the memory derivative: passed in 14 min 58 s (the drop-in's and compact's floorplans equal to releases 3.0 and 4.0, the memory derivative synthesized, placed, checked, proved equal to its RTL and early-checked, six formal jobs); its hand-off runs on 4 threads ran beside it, and the release run started in its last two minutes"
release-5.0,2026-12-25,46dfa3e,sign-off,31.1,0.0,13.2,0,0,6182.4,41028,"make signoff SIGNOFF_ARGS=--release in a clean clone beside the lock, 8 threads, 234 min: chenab_itx_g12 SIGNOFF PASS (31 passed, faults 18 of 18, record 20 of 20, 94 min, at most 32.7 GiB; release-compare 3 of 3 against release 3.0), chenab_itx_g12_compact SIGNOFF PASS (31 passed, goals 8 of 8, faults 1 of 1, 52 min, at most 15.1 GiB; release-compare 3 of 3 against release 4.0) and chenab_itx_g12_m256 SIGNOFF PASS (31 passed, goals 9 of 9: die 14,782 um2, standard cells 18.335 mW, whole 51.507 mW, IR 1.72%; faults 4 of 4, record 20 of 20, 78 min, at most 17.0 GiB); every own check of the three passed; hand-off of the three (memory derivative's LEF equal to the compact's renamed), hand-off bad inputs 40, 51 and 51 cases, own-check bad inputs 23, 24 and 23; figures in this row are the memory derivative's (release-5.0.rst)"
ci-51,2026-12-25,79c80d3,CI,,,,,,,,".ci/run in a clean clone with an empty home folder, 8 threads, on the release record's commit, with nothing beside it: passed in 14 min 34 s"
release-5.1,2026-12-25,d81449a,sign-off,31.1,0.0,13.2,0,0,6182.4,41028,"make signoff SIGNOFF_ARGS=--release in a clean clone beside the lock, 8 threads, 241 min: chenab_itx_g12 SIGNOFF PASS (31 passed, faults 18 of 18, record 20 of 20, 101 min, at most 32.6 GiB; release-compare 3 of 3 against release 3.0), chenab_itx_g12_compact SIGNOFF PASS (31 passed, goals 8 of 8, faults 1 of 1, 50 min, at most 13.8 GiB; release-compare 3 of 3 against release 4.0) and chenab_itx_g12_m256 SIGNOFF PASS (31 passed, goals 9 of 9 with release-5.0's figures, faults 4 of 4, record 20 of 20, 71 min, at most 16.9 GiB; its eleven views equal release 5.0's by SHA-256); every own check of the three passed; hand-off bad inputs 40, 51 and 51 cases, own-check bad inputs 23, 24 and 23; figures in this row are the memory derivative's (release-5.1.rst)"
ci-52,2026-12-25,207589c,CI,,,,,,,,".ci/run in a clean clone with an empty home folder, 8 threads, on release 5.1's record commit, with nothing beside it: passed in 15 min 16 s"
