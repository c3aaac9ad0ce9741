run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,util_pct,note
001,2026-12-20,f1837f9+,tile,synth,,,,,,18865,2798.5,,LANES=4; 3999 flops; 53 clock gates; 10.9% SLVT; estimate misses 833 ps by 12 ps
002,2026-12-20,a4c9e20+,tile,place,-13.7,-1999.9,-9.1,,,20515,3202.4,52.6,feedthrough bound took the 25 ps setup uncertainty
002,2026-12-20,a4c9e20+,tile,place,9.7,0.0,-8.8,,,20521,3192.8,52.4,bound with -ignore_clock_latency
003,2026-12-20,f1837f9+,tile,place,-9.8,-1213.8,-8.7,,,20501,3238.7,53.4,port buffers moved to the pins as BUFx8
003,2026-12-20,f1837f9+,tile,place,-0.7,-0.9,-8.7,,,20501,,,input buffers BUFx16f
003,2026-12-20,f1837f9+,tile,place,-1.1,-1.6,-8.8,,,20885,3374.7,55.7,bare drain pass-throughs buffered
004,2026-12-20,f1837f9+,tile,final,9.1,0.0,1.4,0,0,22369,3394.1,56.0,first routed tile; clock latency 186 to 196 ps; 14% SLVT
005,2026-12-20,f1837f9+,top,synth,,,,,,12200,2316.3,,the top's own cells with the tiles as black boxes and their slow view; 6240 registers
005,2026-12-20,f1837f9+,top,floorplan,95.0,0.0,-10.1,,,12972,2805.0,10.3,tiles by query on a 4x4 grid; channels 6.48 to 6.53 um; ideal wires
005,2026-12-20,f1837f9+,top,place,-175.3,-1046.6,-0.4,,,16666,3139.8,11.5,no placement region; sequencer amid the array
005,2026-12-20,f1837f9+,top,place,-153.0,-850.0,-0.4,,,17379,3202.0,11.8,sequencer region without the reset branch registers
005,2026-12-20,f1837f9+,top,place,-30.8,-30.8,-0.3,,,17408,3204.8,11.8,credit port register outside the region
005,2026-12-20,f1837f9+,top,place,46.1,0.0,-0.2,,,16489,3125.6,11.5,region with reset branches 0 to 3 and the credit register; 6240 scan flops in 5 chains
006,2026-12-20,f1837f9+,top,global route,,,,0,,16489,3125.6,11.5,east strip: at most 427 nets cross a level; 39% of its vertical tracks
007,2026-12-20,a92d687+,tile,place,,,,,,,,,early sign-off: sdc fails for want of port budgets; passes with the draft budgets
009,2026-12-20,a92d687+,top,cts,-6.1,,-134.3,,,,,,gated nets listed beside the strip trees; clk registers 313 ps apart; tile views of 80.158 um from the routed tile
009,2026-12-20,a92d687+,top,final,76.7,0.0,11.8,0,0,36803,4644.0,17.1,own trunk and H-tree; 36 branches padded at SS; chains by place; hold margin 10; 16118 hold cells
009,2026-12-20,a92d687+,top,final,86.1,0.0,8.8,0,0,33711,4451.5,16.4,hold margin 4
009,2026-12-20,a92d687+,top,final,68.5,0.0,10.0,0,0,29548,4200.0,15.4,core chains stitched again by clock leaf after the tree; 8761 hold cells
009,2026-12-20,a92d687+,top,final,46.6,0.0,10.2,0,0,30578,4282.5,16.1,tile of 78.515 um with our own routed views; die 361.72 x 350.72; flat clock 467 to 604 ps at SS with derates
009,2026-12-20,a92d687+,top,final,82.7,0.0,11.6,0,0,31816,4328.4,16.3,trunk of two buffers; flat clock 452 to 596 ps at SS with derates; 10542 hold cells
008,2026-12-20,4f35332+,tile,signoff,7.4,0.0,6.1,,0,,,56.0,timing layout logic and decks on the layout of run 004; all pass
008,2026-12-20,4f35332+,tile,final,8.6,0.0,1.4,0,0,22023,3369.1,58.0,core at 48% of the synthesized area; die 78.52 um square; 823 hold buffers after the tree
008,2026-12-20,4f35332+,tile,signoff,8.7,0.0,6.0,,0,21033,3340.2,58.0,whole run PASS with --record; the first whole run failed only record for want of a row
010,2026-12-20,a92d687+,top,signoff,91.9,0.0,11.4,0,0,31816,4328.4,16.3,draft with routed tile views: timing layout logic lvs levels pass; ir 3.15% VDD 3.29% VSS with tile power; committed config errors without a typical tile view
011,2026-12-20,50a7db7+,top,final,56.9,0.0,5.0,,,35724,4828.5,18.2,platform's list again so hold by buffers; M8 and M9 straps 1.8 um on 6.0 um; M7 5.4 um; 14852 hold cells
011,2026-12-20,50a7db7+,top,final,64.5,0.0,6.5,,,35665,4811.4,18.1,hold margin 2 ps after global route and on the routed top; 14793 hold cells
011,2026-12-20,50a7db7+,top,final,85.5,0.0,4.0,,,29487,4323.9,16.3,later hold repairs pad only ends under the margin; 8615 hold cells; IR 0.73% VDD 0.87% VSS; flat clock 616 ps at SS
011,2026-12-20,50a7db7+,top,final,81.2,0.0,4.2,0,0,29193,4289.4,16.1,M7 straps back to 10.8 um; 8451 hold cells; IR 1.04% VDD 1.20% VSS; flat clock 599 ps and skew 89 ps at SS
011,2026-12-20,50a7db7+,top,signoff,71.7,0.0,0.3,0,0,29193,4289.4,16.1,whole run PASS with --record; drc 0 beyond stock on 267 windows; IR 1.04% VDD 1.20% VSS; hold at FF 0.3 ps
012,2026-12-20,3b4519d,tile,signoff,11.2,0.0,5.3,0,0,20958,3335.5,57.9,tile rebuilt with supply pins joined after placement; whole run PASS; record within 2%
013,2026-12-20,23390b6+,top,cts,43.8,0.0,-4.9,,,25218,3928.2,14.8,launch regions 16 um tall and band branches; gates of tile row 0 still latest at 557.6 ps before balance with 200 A registers of row 0 in the north strip
013,2026-12-20,23390b6+,top,cts,-2633.2,-3886970.4,-779.2,,,84495,9338.3,35.1,each A slice in a region of its own: the legalizer pushed clock and repair cells out of the west strip; dropped
013,2026-12-20,23390b6+,top,cts,53.7,0.0,-20.6,,,24930,3905.0,14.7,launch regions 3.7 um tall and no west arm of the sequencer region; launch gates of rows 2 and 3 latest at 535.7 ps with four stray registers at y = 285 um
014,2026-12-20,23390b6+,top,cts,29.5,0.0,-4.5,,,22756,3697.1,13.9,stray gated registers pulled home; latest branch 457.3 ps; one pad for both tile spines overshot to 496.2 ps
014,2026-12-20,23390b6+,top,cts,94.3,0.0,-26.9,,,22407,3676.5,13.8,a pad past the target is taken out; tiles left at 432.2 ps
015,2026-12-20,23390b6+,top,final,112.7,0.0,-4.4,0,,27190,4132.2,15.5,hold margin 4; port budgets read before the wires; input ports fail hold in the routed repair
015,2026-12-20,23390b6+,top,final,76.9,0.0,2.5,0,,26260,4070.4,15.3,port budgets read after the wires; a pad beside each tile spine (461.2 ps)
015,2026-12-20,23390b6+,top,signoff,65.2,0.0,-4.2,,,26260,4070.4,15.3,--only slack and electrical: 56 input ports miss hold at FF; the flow's one reference register for both corners sits up to 8 ps later at FF
015,2026-12-20,23390b6+,top,final,124.2,0.0,11.3,0,,27436,4187.2,15.7,hold margin 12 ps; 7448 hold cells of which 3696 before input port registers; flat insertion 517.1 ps and skew 78.0 ps at SS; latest T0 input 355.4 ps
015,2026-12-20,6a612dd,top,signoff,125.3,0.0,7.9,,,27436,4187.2,15.7,--only slack and electrical: both pass
016,2026-12-20,23b293f,top,signoff,125.3,0.0,7.9,0,,27436,4187.2,15.7,whole run with --record on the layout of run 015: clocks fail; 42 of 1294 port registers up to 42.3 ps before the mean at SS against 41.65 ps
016,2026-12-21,23b293f+,top,final,96.5,0.0,8.0,0,,28202,,,input port registers 8 ps early: 8311 hold cells (6035 before input ports); port registers within 28.7 ps of the mean at SS; sign-off slack: hold +8.9 ps setup +91.7 ps
016,2026-12-21,23b293f+,top,final,111.1,0.0,10.5,0,,27609,,,input port registers 14 ps early: 7650 hold cells (4637 before input ports); port registers within 29.7 ps of the mean at SS; sign-off slack: hold +7.1 ps setup +109.5 ps
017,2026-12-21,63f9ed1,tile,signoff,11.2,0.0,5.3,0,0,20958,3335.5,57.9,release run from a clean checkout with --record: SIGNOFF PASS; mutants 100% with the tile bench
017,2026-12-21,63f9ed1,top,signoff,109.5,0.0,7.1,0,0,27609,4170.1,15.7,release run from a clean checkout with --record: SIGNOFF PASS; IR 1.04% VDD 1.20% VSS; insertion 517.4 ps skew 65.5 ps; latest T0 356.2 ps; port registers within 30.9 ps of the mean; 5409 s for make signoff
018,2026-12-21,636ad7f+,tile,final,11.5,0.0,1.4,0,,21501,3424.6,58.9,spares in: 16 groups and 304 cells; cells without taps; utilization 58.95% with spares and 58.27% without (spare check)
018,2026-12-21,636ad7f+,tile,signoff,10.1,0.0,6.1,0,0,21501,3395.7,,whole run against release 1.0's record: SIGNOFF PASS with record 24 of 24; power 14.205 mW
018,2026-12-21,636ad7f+,top,final,109.3,0.0,11.7,0,,27899,4202.9,15.8,centre buffer and fixed H-tree with spares on the release tile's views; tile pins 286.4 to 299.1 ps; flat insertion 495.6 ps skew 55.7 ps at SS
018,2026-12-21,636ad7f+,top,final,,,12.1,0,,27927,4238.2,15.9,a buffer ahead of each nearer row: tile pins 297.9 to 310.9 ps; insertion 498.7 ps skew 49.2 ps; not kept
018,2026-12-21,1d6d341+,top,final,104.9,0.0,11.3,0,,28697,4304.2,16.2,the new tile's views; spare registers on branches of their own: sign-off --only slack hold +1.6 ps into spare_g11_reg_1 and setup +104.5 ps
018,2026-12-21,7b4453e,top,final,86.8,0.0,12.0,0,,28558,4298.1,16.2,spare registers on their strip's register branch: sign-off --only slack hold +5.6 ps and setup +79.0 ps; flat insertion 492.3 ps skew 48.0 ps at SS
019,2026-12-21,7b4453e,tile,signoff,10.1,0.0,6.1,0,0,21501,3395.7,58.9,release 1.1 run from a clean checkout with --record: SIGNOFF PASS; spares 304 cells in 16 groups; power 14.20 mW; IR 0.29%
019,2026-12-21,7b4453e,top,signoff,79.0,0.0,5.6,0,0,28558,4298.1,,release 1.1 run from a clean checkout with --record: SIGNOFF PASS; spares 380 cells in 20 groups; IR 1.06% VDD 1.22% VSS; insertion 492.3 ps skew 48.0 ps; latest T0 336.6 ps; port registers within 28.1 ps of the mean; 5540 s for make signoff
020,2026-12-21,40a5995,top,patch,86.8,0.0,12.0,0,0,28558,4298.1,16.2,"release 1.1's routed top with release 1.2's metal-only patch: 9 spares used, 22 nets touched, 263 nets with changed wires; sign-off --only frozen equiv rtl slack PASS, setup +79.0 ps hold +5.6 ps; patched paths +332.5 ps setup SS, +20.8 ps hold FF at worst"
020,2026-12-21,40a5995,top,global_route,75.6,0.0,,,,27721,4209.8,,"changed RTL through global routing in build/mxu_top_next (flow report); release 1.1's base +56.1 ps at the same stage"
021,2026-12-21,40a5995,tile,signoff,10.1,0.0,6.1,0,0,21501,3395.7,58.9,"release 1.2 run from a clean checkout without --record: SIGNOFF PASS, record check against release 1.1 passed; layout equal to release 1.1's byte for byte"
021,2026-12-21,40a5995,top,signoff,79.0,0.0,5.6,0,0,28558,4298.1,,"release 1.2 run from a clean checkout without --record: SIGNOFF PASS with [frozen] (0 cells changed, 262 nets rerouted), record check 25 of 25; synth_cells and wire length moved under 0.3% and were then recorded; 5338 s for make signoff"
022,2026-12-21,cd69251,tile,signoff,10.1,0.0,6.1,0,0,21501,3395.7,58.9,"release 1.2 rebuilt for the power breakdown: layouts equal run 021's byte for byte; 14.205 mW a tile"
022,2026-12-21,cd69251,top,power,,,,,,28558,4298.1,,"release 1.2 rebuilt, --only power,ir: 243.23 mW for the unit, 15.95 mW of it the top's own"
023,2026-12-21,774a94c+,tile,signoff,11.5,0.0,9.3,,,,,,"trial A4 of the power recovery, --only slack,power: 13.579 mW; trials A to M2 in the record"
023,2026-12-21,774a94c+,top,signoff,38.0,0.0,7.6,,,28502,4135.0,,"trial T3 on release 1.2's tile views, --only power,slack: top's own 14.75 mW"
024,2026-12-21,69702b8,tile,signoff,10.0,0.0,9.5,0,0,22401,3461.3,60.1,"release 1.3 candidate: SIGNOFF PASS with --record; 13.479 mW; against release 1.2's row power and exceptions moved"
024,2026-12-21,a6e859b,top,signoff,39.2,0.0,8.1,0,,27373,4038.4,,"release 1.3 candidate, all checks but drc with --record: 230.26 mW; against release 1.2's row power, setup, cell area, wire length and exceptions moved"
025,2026-12-21,760b55d,tile,signoff,10.0,0.0,9.5,0,0,22401,3461.3,60.1,"release 1.3 run from a clean checkout without --record: SIGNOFF PASS, record 24 of 24 against run 024's row; 13.48 mW"
025,2026-12-21,760b55d,top,signoff,39.2,0.0,8.1,0,0,27373,4038.4,,"release 1.3 run from a clean checkout without --record: SIGNOFF PASS, record 25 of 25; 230.26 mW for the unit; 5837 s for make signoff; hand-off passed, every view changed against release 1.2"
026,2026-12-21,8aa9465,tile,area,,,,,,22401,3461.3,60.1,"area breakdown of release 1.3's tile (run 024's layout, equal to run 025's) before any change: synthesis 87.8%, hold padding 151.1 um2 of which 86.2 um2 on scan shift paths"
027,2026-12-21,e1e584b,tile,final,12.0,0.0,,,,,3378.4,58.6,"trial A: scan chains taken again by clock gate and leaf after the tree; shift-path padding 86.2 to 6.0 um2; flow's final report"
027,2026-12-21,cc4d63b,tile,signoff,6.8,0.0,10.7,0,0,22127,3135.9,54.5,"trial B: A with synthesis on the small drives at high effort and the outline given; whole run without --record: every check but record passed, DRC included"
027,2026-12-21,0a6f3f3,top,final,40.5,0.0,10.8,0,,27373,4038.4,,"top laid out on release 1.3's tile views from a clean folder: routed DEF equal to release 1.3's (f224d21b); flow's final report"
028,2026-12-21,6d8f3f9,tile,signoff,6.8,0.0,10.7,0,0,22127,3135.9,54.5,"release 1.4 candidate: whole run with --record after the run without it moved cell area, power (12.222 mW) and synthesized cells"
028,2026-12-21,b3dd649,tile,signoff,6.8,0.0,10.7,0,0,22127,3135.9,54.5,"built again from an empty folder: DEF 6e77eb64 as before; SIGNOFF PASS, record 24 of 24"
028,2026-12-21,b3dd649,top,signoff,6.0,0.0,3.0,0,,27373,4038.4,,"release 1.3's top kept whole, timed on the new tile's views, all checks but drc: hold at FF +3.0 ps under the floor; frozen refuses a start equal to the final layout"
028,2026-12-21,b3dd649+,top,signoff,40.1,0.0,-11.8,0,,27776,4089.6,,"top laid out again on the new tile's views, all checks but drc: electrical (188 pins over the slew limit) and hold at FF failed; dropped"
028,2026-12-21,f417bbc,top,signoff,6.0,0.0,7.2,0,,27598,4065.1,,"kept top with a second routed hold repair on the new tile's views, all checks but drc with --record (29 passed): 210.13 mW; power and setup moved, record renewed"
029,2026-12-21,cbd74f5,tile,signoff,6.8,0.0,10.7,0,0,22127,3135.9,54.5,"release 1.4 run from a clean checkout without --record: SIGNOFF PASS, record 24 of 24 against run 028's row; 12.22 mW"
029,2026-12-21,cbd74f5,top,signoff,6.0,0.0,7.2,0,0,27598,4065.1,,"first release 1.4 run (repeated as run 030) from a clean checkout without --record: SIGNOFF PASS (31 passed, frozen and drc among them), record 25 of 25; 210.13 mW for the unit; 2428 s for make signoff; hand-off passed, the tile's LEF the same as release 1.3's"
030,2026-12-21,dc8426d,tile,signoff,6.8,0.0,10.7,0,0,22127,3135.9,54.5,"release 1.4 run from a clean checkout without --record, repeating run 029 without the committed release 1.3 DEF: SIGNOFF PASS, record 24 of 24; same DEF as run 029"
030,2026-12-21,dc8426d,top,signoff,6.0,0.0,7.2,0,0,27598,4065.1,,"release 1.4 run from a clean checkout without --record: SIGNOFF PASS (31 passed, frozen on the rebuilt and checksummed start, drc), record 25 of 25; 210.13 mW; 2620 s for make signoff; hand-off content equal to run 029's"
031,2026-12-22,ab3a5ff,top,handoff,,,,,,,,,"hand-off constraints and plain sessions made again on release 1.4's build with the flat constraints: flat skew 61.4 ps at SS and 47.0 ps at FF in both modes (func was inf), model view within 0.1 ps of sign-off, manifest PASS"
032,2026-12-22,8f6273a,tile,signoff,6.0,0.0,10.2,0,0,22335,3163.4,57.3,"tile outline sized again (1,382 sites x 276 rows), taps on 279 pass-throughs; seven outline builds (56.9% to 58.2%); without --record only die and core moved, then --record renewed the row: 12.10 mW"
033,2026-12-22,b090344,top,signoff,43.9,0.0,10.4,,,24972,3871.0,,"top laid out anew on the new tile: planned scan enable tree, port hold from the FF mean, M6 pitch 4.378 um; all checks but drc without --record (28 passed, record failed on cell area, core, die, setup, wire), then --record; drc alone passed; unit 207.70 mW"
034,2026-12-22,af2c021,tile,signoff,6.0,0.0,10.2,0,0,22335,3163.4,57.3,"release 1.5 run from a clean checkout without --record: SIGNOFF PASS (28 passed, record among them); DEF 8f908f9d, the same as run 032's"
034,2026-12-22,af2c021,top,signoff,43.9,0.0,10.4,,0,24972,3871.0,,"release 1.5 run from a clean checkout without --record: SIGNOFF PASS (30 passed, drc and record among them); 207.70 mW for the unit; 3303 s for make signoff; hand-off passed, every view changed against release 1.4"
035,2026-12-22,d95eb55,tile,signoff,-43.9,-4540,10.2,,,22335,3163.4,57.3,"release 1.5's routed layouts timed at 769 ps: tile fails on its lane stages (L3 -44.9 ps), top on one sequencer path (-6.8 ps); flow 10.2 ps pessimistic on tile registers, up to 6.5 ps optimistic on pass-throughs"
035,2026-12-22,d95eb55,top,signoff,-6.8,-6.8,10.4,,,24972,3871.0,,"release 1.5's top timed at 769 ps: u_sequencer.beat to block_closed; the tile views' min period 814 ps fails at the tile clock pins"
036,2026-12-22,a4a31f7,tile,final,8.5,0.0,10.8,0,0,22523,3218.2,57.9,"ten tile builds at 769 ps: synthesis for 833 ps closes by SLVT within the window (769 ps: 59.2%); pass-through buffers fixed BUFx6f after repair left them at +3.5 ps; launch share 200 ps, feedthrough 87 ps"
037,2026-12-22,3f68b0d,top,final,31.3,0.0,12.1,,0,25962,3926.8,,"top at 769 ps: hold census (port class 4,515 of 6,461 buffers), early port clock tried and taken out, port hold 6 ps earlier, scan enable by quadrant (widest net 129.6 x 167.7 um, slew 161 ps)"
038,2026-12-22,3f68b0d,tile,signoff,8.5,0.0,10.8,0,0,22523,3194.0,57.9,"without --record: 27 passed, record failed on period, max delays and power (12.10 to 13.32 mW); then --record: SIGNOFF PASS"
038,2026-12-22,3f68b0d,top,signoff,42.7,0.0,10.5,,0,25962,3926.8,,"without --record: 29 passed with drc, record failed on period, max delays and power (207.70 to 228.42 mW); then --record: SIGNOFF PASS; spare trial routed whole after the router passes swung"
039,2026-12-22,3d8b749,tile,signoff,8.5,0.0,10.8,0,0,22523,3194.0,57.9,"first release 1.6 run from a clean checkout: SIGNOFF PASS (28 passed); DEF md5 4058c7e1, the same as run 038's; hand-off at 425a468 passed, the tile's abstract the same as release 1.5's"
039,2026-12-22,3d8b749,top,signoff,42.7,0.0,10.5,,0,25962,3926.8,,"first release 1.6 run from a clean checkout: SIGNOFF PASS (30 passed, drc, lock and record among them); DEF md5 7863c8c9; unit 228.42 mW at 769 ps; hand-off timing read 5.2 ps under sign-off on an OA332x1 arc, now noted, not failed"
040,2026-12-22,425a468,tile,signoff,24.8,0.0,10.8,,,22523,3194.0,,"1.2 GHz grade, timing and power at 833 ps: SIGNOFF PARTIAL (9 passed); 12.359 mW"
040,2026-12-22,425a468,top,signoff,45.1,0.0,10.5,,,25962,3926.8,,"1.2 GHz grade, timing and power at 833 ps: SIGNOFF PARTIAL (9 passed); unit read 227.31 mW, sixteen tiles of the 769 ps run (13.323 mW) and the top's own 14.14 mW at 833 ps: wrong composition"
041,2026-12-22,425a468,top,signoff,45.1,0.0,10.5,,,25962,3926.8,,"release 1.6 rebuilt on an empty build cache (SIGNOFF PASS at both levels, the same DEFs); 833 ps repeated run 040; the top at 833 ps naming the tile's 833 ps run counts no tile power, unit 211.88 mW; the new targets check fails run 040's composition"
042,2026-12-22,097d1b4,tile,signoff,8.5,0.0,10.8,0,0,22523,3194.0,57.9,"release 1.6 run from a clean checkout: SIGNOFF PASS (28 passed, lock and record among them); DEF md5 4058c7e1; at 833 ps +24.8 / +10.8 ps, 12.359 mW"
042,2026-12-22,097d1b4,top,signoff,42.7,0.0,10.5,,0,25962,3926.8,,"release 1.6 run from a clean checkout: SIGNOFF PASS (30 passed, drc, lock and record among them); DEF md5 7863c8c9; unit 228.42 mW at 769 ps, 211.88 mW at 833 ps; 3169 s for make signoff; hand-off passed, every view changed against release 1.5 but the tile's abstract"
