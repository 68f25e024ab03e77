run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
flow-01,2026-12-21,2cc25c8+,floorplan failed,,,,,,4329,37329,synthesis of the top; floorplan stopped at PPL-0034 (east pin on M6 given the M4 width)
flow-02,2026-12-21,2cc25c8+,floorplan failed,,,,,,4329,37329,macro placement stopped at FLW-0002 (escaped brackets in the bank names)
flow-03,2026-12-21,2cc25c8+,floorplan failed,,,,,,4329,37329,ODB-0359 when a bank lifted past the core edge was moved again while LOCKED
flow-04,2026-12-21,2cc25c8+,floorplan failed,,,,,,4329,37329,MPL-0041 when place_macro was called a second time on the same bank
flow-05,2026-12-21,c70b133,place,23.7,0.0,-7.4,0.0998,,5096,40839,first full placement at 1176 ps; ideal clocks; utilization 47.0% before the tree; ring_clk chain 476 against 360
flow-06,2026-12-21,ea3d5d1+,place,48.1,0.0,-7.3,0.0993,,5111,40809,make place-check from a clean build/flow in 10 min 43 s; all placement checks pass in func shift and flow; ring_clk chain 476 against 360; SLVT 14.5%
flow-07,2026-12-21,ea3d5d1+,drt stopped,2.0,0.0,10.0,0,2112,5648,41878,clock tree and global route from the flow-06 placement with the stock hooks; 4358 hold buffers; five banks found on gated clock leaves; detailed route stopped after 2 of its iterations (15703 then 2112 violations; 13 min each)
flow-08,2026-12-21,ea3d5d1,cts,2.0,0.0,10.0,,,5648,41878,side run: clock tree with -balance_levels; the same tree as flow-07
flow-09,2026-12-21,ea3d5d1,cts,,,10.0,,,,,side run: sink clusters of 40 within 80 um; latest register 421 ps and 4644 hold buffers; dropped
flow-10,2026-12-21,ea3d5d1+,cts,2.0,0.0,10.0,,,5610,41357,side run: banks on ungated leaves and leaf buffers moved to their registers; clock-pin slew 136 to 81 ps; 3837 hold buffers
flow-11,2026-12-21,c61ff08,grt,0.7,0.0,10.0,,,5585,41036,side run: gated branches balanced and SLVT clock buffers; skew 75 ps and latest register 360 ps (estimate); 3541 hold buffers
flow-12,2026-12-21,b4ce7fa,signoff,9.6,0.0,0.6,0,0,5649,42010,first full pass to GDS on the slot-by-slot mode transfer; fill redone with the stripes removed (546 untapped n-wells); sign-off fails electrical only (slew on 20 pins and two unbuffered scan ports); latest clk register 369 ps
flow-13,2026-12-21,b4ce7fa,cts,,,,,,,,side run: delay buffers ahead of the register tree removed; gated registers then 14 to 75 ps late; dropped
flow-14,2026-12-21,0e8c09a,place,,,,,,,,side run: placement with a buffer on every scan port; chains of 364 to 369 shift and every scan port has a lone buffer
flow-15,2026-12-21,7cc3674,grt,0.1,0.0,10.0,0,,5650,41930,side run to global route with SLEW_MARGIN 20 and buffered scan ports; worst input slew 314 to 257 ps; no scan port without a buffer; not routed
flow-16,2026-12-21,7c44326,signoff,-12.9,-113.4,-2.0,0,0,5650,41930,make signoff from synthesis at 14 threads with the 20% slew margin and scan-port buffers; port buffers fixed; slew 24 pins at SS 27 at FF; setup -12.9 ps on 15 endpoints and hold -2.0 ps on 2; sign-off fails slack and electrical
cts-01,2026-12-21,7c44326+,cts,-38.8,,-5.9,,,5493,41640,clock-tree stage from flow-16's placement on global-route parasitics; gates fed by a buffer a group from the trunk net and the delay buffers ahead of the register tree removed; SS latest 376.5 mean 340.8 skew 62.5 ps; FF latest 254.9 skew 57.5 ps; 3574 hold buffers
cts-02,2026-12-21,7c44326+,cts,-21.4,,-3.5,,,5483,41522,clock-tree stage; -no_insertion_delay builds one tree with the gates as sinks and late gates move up the register tree; SS latest 343.3 mean 309.0 skew 73.8 ps; FF latest 223.0 skew 68.8 ps; 3471 hold buffers; skew too near 80 ps; dropped
cts-03,2026-12-21,7c44326+,cts,-32.5,,-17.0,,,5483,41506,clock-tree stage; as cts-01 with the fork buffer removed and the feeds on a gate trunk buffer; gates 10 to 57 ps late; SS latest 350.6 mean 288.4 skew 85.2 ps; FF latest 234.2 ps; 3456 hold buffers; dropped
cts-04,2026-12-21,7c44326+,cts,-33.0,,-1.7,,,5451,41067,clock-tree stage; fork and delay buffers removed and two gate feeds on the trunk net halfway to their gates; SS latest 321.4 mean 290.4 skew 59.8 ps; FF latest 214.5 mean 186.9 skew 52.8 ps; port spread 30.3 ps; 3010 hold buffers; chosen
cts-05,2026-12-21,7c44326+,cts,-31.7,,-5.6,,,5460,41186,clock-tree stage; cts-04 with every clock gate an SLVT ICGx4; SS latest 325.6 skew 68.3 ps; FF latest 219.0 ps; 3123 hold buffers; dropped
cts-06,2026-12-21,8f82b98,cts,-33.0,,-1.7,,,5451,41067,make cts hooks of 8f82b98 on flow-16's placement; the same tree and figures as cts-04; its global route with repair (not routed further): no overflow; setup +1.1 ps; 248 more hold buffers
eco-01,2026-12-21,7c44326+,eco failed,10.4,,4.1,,,,,ECO stage on flow-16's routed database at 6 threads: repair on extracted wires cleared slew (3 buffers) and setup and hold on estimates for the changed nets (19 cells added); detailed route of the changed nets broke 1832 untouched nets and crashed after 25 min
eco-02,2026-12-21,7c44326+,eco stopped,,,,,,,,every wire removed and all nets routed from their guides; stopped by hand halfway through the first detailed-route iteration to add the spare hold-buffer removal
eco-03,2026-12-21,7c44326+,eco failed,,,,,,,,610 spare hold buffers removed; detailed route stopped at DRT-0218 on a merged net whose guide the incremental global route had not renewed
eco-04,2026-12-21,7c44326+,eco failed,,,,,,,,full global route in place of the incremental one; the resizer then estimated a merged net from stale guides (GRT-0267)
eco-05,2026-12-21,6fd9759,eco,32.4,0.0,0.6,0,0,5607,41340,incremental global route during repair and a full reroute after it; 20 cells added and 610 hold buffers removed; 0 slew pins at both corners; 0 route violations; 63 min at 6 threads; write_db ended with a Tcl error after the database was written
flow-17,2026-12-21,6b5a206,route stopped,0.5,0.0,10.0,0,,,41470,make route from synthesis at 6 threads with the registered miss-queue head and the old clock tree; after the clock tree setup +4.1 ps and 3282 hold buffers; global route no overflow with setup +0.5 ps (flow mode) and 227 hold buffers; stopped in detailed route to take the new clock tree; its synthesis and placement seed flow-18
flow-18,2026-12-21,140d197+,signoff,4.6,0.0,4.5,0,4516,5462,41118,flow-17's placement with the trunk-fed clock gates and the ECO stage rerouting every net in its own session; insertion 290.5 ps and skew 56.1 ps; sign-off meets setup hold and slew but fails routing drc and lvs (corner spacing; the ECO session's route is dirty) and TT clock-pin slew on one pin
flow-19,2026-12-21,140d197+,eco stopped,,,,,,,,ECO stage keeping untouched wires and routing the 20 touched nets in a session of its own; detailed route's first pass at 588261 violations at 50% (16.9 GB); stopped
revb-01,2026-12-21,0f2339f,eco failed,,,,,,,,revision B patch on flow-16 (114 cells) with revision A extracted in the ECO session; detailed route read the re-encoded wires of every net as broken (1526583 violations after the first iteration; 14.6 min; 17.5 GB) and crashed at checkConnectivity
revb-02,2026-12-21,0f2339f+,eco failed,,,,,,,,as revb-01 with the guides of the untouched nets removed; the same 1526948 violations and crash (20 min; 16.8 GB); check_drc shows the count comes from the extraction in the session (25 markers in a 20 um box before it and 38181 after)
revb-03,2026-12-21,0f2339f+,eco failed,,,,,,,,extraction moved to the netlist session and guides of untouched nets removed; 0 violations at 20% of the first iteration; then DRT-1231 on tags.entry_key[2097]/SE (net9106 untouched)
revb-04,2026-12-21,0f2339f+,eco failed,,,,,,,,as revb-03 with every guide kept; the same DRT-1231 on the same pin
revb-05,2026-12-21,0f2339f+,eco failed,,,,,0,,,DRT-1231 caught and net9106 rerouted with the 308 touched nets; only those nets lost wires; iterations 2266 354 269 0 violations; 0 antenna violations; 42 min; 17.0 GB; fill stopped on a Tcl error of ours (fixed) so no database
revb-06,2026-12-21,b401d59+,eco stopped,,,,,,,,make revb-eco on flow-18 (32 patch cells; 91 nets); flow-18 was written after an extraction so its wires read as broken (584828 violations at 30% of the first iteration; 17.3 GB); stopped
flow-20,2026-12-21,903e2bf,signoff,4.6,0.0,4.5,0,0,5462,41118,flow-18's route and ECO repair with a full global route and detailed route in a session of its own; routing drc and lvs pass; setup +4.6 ps hold +4.5 ps no slew miss; insertion 290.5 ps skew 56.1 ps (measure) 53.7 ps (sign-off); one clock pin at 85.9 ps at TT (limit 60) is the only miss
revb-07,2026-12-21,b401d59+,signoff,7.6,0.0,-2.0,0,0,5466,41152,make revb-eco REVB_ROUTE=full on a copy of flow-18 (32 patch cells and 3 repair buffers; every signal net rerouted); route 0 violations and 0 antenna violations after 8 iterations; the old fill overlapped its own restored fillers (DPL-0033) and was redone from its 5_2_route.odb with the fixed fill (41879 of 42001 fillers back); 62 min at 6 threads 16.7 GB; sign-off FAIL on hold -2.0 ps at FF (scan_in[8] to stage_output.r_sideband[31] SI; new) and TT clock-pin slew 83.2 ps on tex_trilinear CLK (as revision A) and the missing record row; cells added 35 removed 1 moved 0; frozen equiv routing drc lvs pass
revb-b1,2026-12-21,10a9fb5,signoff,7.6,0.0,-2.0,0,0,5466,41152,revision B on flow-20 with REVB_ROUTE=full (script of 18:52; fill finished from its 5_2_route.odb with the fill of b401d59); 35 cells added 0 moved 24377 nets rerouted; SIGNOFF OPEN with hold -2.0 ps on scan_in[8] and the TT clock-pin slew; saving exactly 1; own checks pass
cts-07a,2026-12-21,c69f9e6,cts,,,,,,,,clock-tree stage from flow-20's placement; far registers (over 35 um from their driver) get a BUFx4 leaf fed from the driver's output; 9 added; TT clock-pin estimate 41.9 ps (flow-20 67.0); SS latest 345.2 skew 82.2 ps port spread 44.9 ps; the far registers became the latest; dropped
cts-07b,2026-12-21,c69f9e6+,cts,-26.5,-72.9,1.7,,,,,clock-tree stage; as cts-07a with a leaf's buffer fed from the leaf driver's input; SS latest 347.6 skew 84.8 ps (two stage_f registers under a mixed driver 35 ps late); FF skew 62.4 ps; 2959 hold buffers; dropped
cts-07c,2026-12-21,da5754f,cts,-59.5,-624.5,0.3,,,,,clock-tree stage; new buffer fed beside the driver whenever the driver also clocks near registers; SS latest 312.3 mean 285.8 skew 53.2 ps port spread 24.2 ps; FF skew 56.4 ps; TT clock-pin estimate 41.9 ps (a bank pin); 2959 hold buffers; in the flow
eco-06,2026-12-21,c69f9e6+,signoff,8.5,0.0,4.2,0,0,,,ECO stage test on a copy of flow-20's 5_2_pre_eco.odb: extraction in its own session and repair on that SPEF (10 cells added 1 resized; 2 slew pins and 4 hold endpoints fixed); route of the touched nets only; DRT-1231 at x_texel[58] SI then the 291 nets within 2.5 um rerouted (311 nets in all); 82 router markers left (clock-to-rail spacing and 4 on repair nets) that sign-off reads as clean; 46 min at 5 threads 16.3 GB; SIGNOFF OPEN 29 passed with only flow-20's TT clock-pin slew (88.5 ps)
revb-08,2026-12-21,c69f9e6,signoff,7.9,0.0,4.8,0,0,,,make revb-eco REVB_ROUTE=incremental on a copy of flow-20; 32 patch cells; DRT-1231 at x_texel[58] then x_texel[84] SI (one net each); 158 clock-to-rail markers left that sign-off reads as clean; 67 min at 5 threads; SIGNOFF OPEN 30 passed with only flow-20's TT clock-pin slew (85.9 ps); hold +4.8 ps (scan_in[8] miss gone); 35 added 1 removed 0 moved 134 nets rerouted
flow-21,2026-12-21,da5754f,signoff,12.0,0.0,4.5,0,0,5464,41124,release run: make signoff from a clean checkout; far-register leaves (9); TT clock-pin check at the tree stage 41.9 ps estimated; route 28 min at 8 threads; ECO stage extracted apart and routed the touched nets only (9 cells added 2 resized; 6 0 violations; no DRT-1231); SIGNOFF PASS 30 passed; clock-pin slew 38.3 ps at TT; skew 52.3 ps; port skew 21.2 ps; insertion 283.7 ps latest; own checks pass
revb-b2,2026-12-21,da5754f,signoff,-342.4,-342.4,4.1,0,0,,41157,revision B in the release run: ABC fraig at 100 backtracks left tags.hit[2] unproven so the patch copied its cone (98 cells); route 0 violations; SIGNOFF FAIL on setup -342 ps (lane_fields[171] to tags.hit[2]) and slew on 9 pins of the copy (and record)
revb-b3,2026-12-21,0a616d2,signoff,12.6,0.0,4.1,0,0,5469,41157,revision B in the same build folder at 0a616d2 (fraig -C 10000): 32 patch cells; incremental route of 89 nets 0 violations no DRT-1231; SIGNOFF PASS 31 passed; 34 added 1 removed 0 moved 127 nets rerouted; saving exactly 1; own checks pass; macros and supply shapes unchanged
release-1.0,2026-12-22,0a616d2,signoff,12.0,0.0,4.5,0,0,5464,41124,make signoff then make handoff from a clean checkout at 8 flow threads: 93 min and 11 min; SIGNOFF PASS for enif_tc (30 passed) and enif_tc_revb (31 passed); own checks pass for both; revision A and B databases byte-identical to flow-21 and revb-b3 (SHA-1 of 6_final.odb and 6_final.v); every hand-off check passed; signoff run --release on its build gives SIGNOFF PASS for both
hold-baseline,2026-12-22,0119a7f+,hold count,,,,,,,,scripts/hold_cells.py --spef on the release-1.0 6_final.odb and 6_final.spef (= flow-21 at 0a616d2): 3120 hold cells all BUFx2_ASAP7_75t_R in 227.4 um2; FAIL against at most 1200 and 114 um2 as expected; scan 1485 ports 1179 SRAM 341 other 115; median FF hold 20.2 18.8 26.3 25.9 ps
rc-01,2026-12-22,0119a7f+,wire estimates,,,,,,,,rc_compare.tcl on flow-21's routed 5_2_pre_eco.odb and its SPEF: layer R and C fitted per net (M2 R 0.66 of the platform's; half of a signal net's resistance is vias); placement estimate of FF hold within -5.0 to +5.9 ps of the extraction (p5 to p95) at 8166 endpoints under 40 ps; HOLD_SLACK_MARGIN 10 to 7 ps; fitted signal value not taken (setup estimate 24 ps pessimistic)
cts-08,2026-12-22,0119a7f+,cts,2.8,,6.6,,,,,scan chains re-ordered after the tree on flow-21's placement (export of 0119a7f plus scan_reorder.tcl); 5102 links within a leaf against 1919; 80 buffers removed and 66 slew buffers added; hold buffers on scan links 1389 to 177 (BUFx2); scan shift passes through 16 chains
cts-09a,2026-12-22,6d9058a+,cts stopped,,,,,,,,bank clock pins straight on the net above their leaf with HB delay cells and cts-08; TT clock-pin estimate 54.0 to 163.7 ps on 6 bank pins (limit 45); stopped
cts-09b,2026-12-22,6d9058a+,cts stopped,4.8,,10.0,,,,,BUFx12 bank buffers fed two levels up at the upper buffer; bank FF arrival 158.1 to 185.9 ps against register mean 170.2; up to 55 um from the pin; TT 97.7 ps; 883 HB4xp67 at the tree stage
cts-09c,2026-12-22,6d9058a+,cts stopped,,,,,,,,BUFx4 bank buffers beside the leaf buffer; TT clock-pin estimate 48.7 and 54.6 ps on bank 0; stopped
cts-09d,2026-12-22,6d9058a+,global route,3.9,0.0,7.1,0,,,,BUFx12 bank buffers beside the leaf buffer; wire values from set_rc.tcl; HOLD_SLACK_MARGIN 7; bank FF arrival 176.9 to 190.1 ps against mean 169.8; 1252 hold cells (HB4xp67) in 127.7 um2 at global route: SRAM 151 other 434 ports 497 scan 170
cts-09e,2026-12-22,6d9058a+,global route,0.7,0.0,7.0,0,,,,BUFx12 bank buffer at the bank clock pin fed two levels up; HB1xp67 as the only delay cell; bank FF arrival 151.8 to 159.1 ps against mean 167.2; 1112 hold cells (HB1xp67) in 64.9 um2 at global route: SRAM 3 other 154 ports 847 scan 108; into the flow with all four HB cells (0925bc8)
rc-02,2026-12-22,15708ed+,wire estimates,,,,,,,,rc_compare.tcl grt and adopted ways on flow-22 (the flow run at 0925bc8): FF hold estimate less extraction at 7576 endpoints under 40 ps p5 to p95 -1.4 to +4.5 ps for the global-route estimate (5_1_grt.odb guides read after read_db) and -2.9 to +4.6 ps for the placement estimate with set_rc.tcl; 159 and 168 endpoints above the 7 ps margin; setup WNS SS 2.4 and 6.2 against 16.4 extracted; on flow-21 p95 4.6 and 6.0 ps; platform layer values no worse at global route
flow-22,2026-12-22,0925bc8,signoff,16.0,0.0,4.1,0,0,5300,38665,make signoff from a clean checkout at 8 threads (82 min for both revisions): HB delay cells; set_rc.tcl with a 7 ps hold margin; scan order after the tree; bank clock buffers; 666 hold cells at the tree stage 687 at global route 694 final (70.8 um2; scan 83 ports 472 SRAM 2 other 109 at the tree stage); ECO added 7 hold 4 slew; SIGNOFF FAIL on record only (cell area and wire length against release 1.0's signoff.csv); --record then SIGNOFF PASS; own checks pass; power 63.13 mW; IR 0.58%
revb-b4,2026-12-22,0925bc8,signoff,12.7,0.0,4.1,0,0,5304,38696,revision B in the same run with the ECO scripts unchanged: 32 patch cells; t_replay on t_collide's leaf and after it in chain 6 (370 flops); incremental route of 85 nets 0 violations no DRT-1231; SIGNOFF FAIL on record only; --record then SIGNOFF PASS; 32 added 0 moved; saving exactly 1; own checks pass
release-1.1,2026-12-22,9f3a85f,signoff,16.0,0.0,4.1,0,0,5300,38665,make signoff then make handoff from a clean checkout at 8 flow threads: 87 min and 9 min; SIGNOFF PASS for enif_tc (30 passed) and enif_tc_revb (31 passed); own checks pass for both (694 hold cells in 70.8 um2); databases byte-identical to flow-22 and revb-b4; hand-off netlist LEF and Liberty identical to flow-22's; every hand-off check passed; signoff run --release gives SIGNOFF PASS for both
flow-23,2026-12-22,990233c,signoff,-13.2,-15.7,4.5,0,0,5317,38828,first run on the release 1.2 outline (core 186.192 x 116.37 um) with release 1.1's grid at 8 threads; global route no overflow 26.9% usage setup +4.2 ps; 818 hold cells in 83.5 um2; SIGNOFF FAIL on setup (-13.2 ps at SS request_input.skid_valid to stage_f lane_fields; the ECO's +9.8 ps lost in the route of its 41 nets) clock-pin slew at TT (72.1 ps at stage_output.x_texel[10] 40.8 um from its leaf buffer) and record; IR 0.590% with the east 9.7 um lacking M7; utilization 52.21%; measure.py skew 77.7 ps
flow-24a,2026-12-22,990233c+,global route,0.3,0.0,7.2,0,,,,side run at 3 threads with M5 straps at 2.7 um only: global route no overflow 27.2% usage (M5 15.1%); 807 and 15 hold cells; stopped in detailed route when the M7 gap and the design review's stripe finding came in
flow-24,2026-12-22,990233c+,global route,0.0,0.0,7.0,0,,,,M5 at 2.7 um; 18 M7 pairs centred; stripes blocked beside taps; west column derived: global route no overflow 27.6% usage; three registers 42 to 47 um from their leaf buffers at the tree stage; stopped in detailed route for the clock and setup fixes of flow-25
revb-b5,2026-12-22,990233c,signoff,-23.0,,3.9,0,0,5321,,revision B by its unchanged ECO scripts on flow-23: 32 patch cells and 89 nets routed; frozen macros and grid pass; SIGNOFF FAIL on the slack and clock slew inherited from flow-23 and record; saving exactly 1
release-1.1-rebuild,2026-12-22,8d4d860,gds,,,,0,,5300,38665,make gds from a clean checkout at 4 threads: 6_final.odb byte-identical to flow-22 (SHA-1 44110cf9); measure.py with the 0.5 point tolerance reads 50.1% and fails; check_floorplan.py 50.12% fails
flow-25,2026-12-22,92d6b42,signoff,8.9,0.0,3.2,0,0,5325,38817,release 1.2 outline with M5 straps at 2.7 um; 18 M7 pairs centred; leaf buffers legalized before the far-register test; SETUP_SLACK_MARGIN 15; clean checkout at 8 threads; global route no overflow 27.65% setup +15.7 ps; 789 hold cells to global route and 802 final (81.9 um2); ECO from +2.4 to +9.0 ps setup and -4.8 to +4.1 ps hold; SIGNOFF PASS (30 passed) but setup +8.85 and hold +3.22 ps under the release's +10 and +4; IR 0.303%; clock-pin slew 33.2 ps; utilization 52.29%; power 63.31 mW; revision B stopped
flow-26,2026-12-22,0fbec4d,signoff,17.6,0.0,5.3,0,0,5326,38830,flow-25's routed database (byte-identical) with the ECO stage repairing to 13 ps setup and 6 ps hold: ECO from +2.4 to +16.2 ps setup and -4.8 to +6.0 ps hold in its estimate (31 cells added 6 resized 247 nets rerouted after DRT-1231 on tags.entry_key[2558]); SIGNOFF PASS (30 passed) with setup +17.6 and hold +5.3 ps; IR 0.303%; clock-pin slew 33.2 ps; utilization 52.3%; 815 hold cells in 83.2 um2; power 63.31 mW; the release run of 1.2 rebuilt it byte for byte
revb-b6,2026-12-22,0fbec4d,signoff,19.8,0.0,5.8,0,0,5331,38865,revision B on flow-26 with the new ECO margins: 32 patch cells; DRT-1231 retry then 0 violations; frozen 36 added 1 removed 0 moved 262 nets; SIGNOFF PASS (31 passed); saving exactly 1; utilization 52.4%; 819 hold cells in 83.6 um2; own checks pass
release-1.2,2026-12-22,0fbec4d,signoff,17.6,0.0,5.3,0,0,5326,38830,make signoff then make handoff from a clean checkout at 8 flow threads: 123 min beside other runs and 10 min; SIGNOFF PASS for enif_tc (30 passed) and enif_tc_revb (31 passed); own checks pass for both; databases byte-identical to flow-26 and revb-b6; hand-off netlist LEF and Liberty identical to flow-26's and revb-b6's; every hand-off check passed; runs/signoff.csv recorded from this build; signoff run --release gives SIGNOFF PASS for enif_tc and enif_tc_revb
grade-950,2026-12-23,08c75f3,global route,-126.4,-19666.4,,0,,5456,38830,release 1.2's databases timed at 1.052 ns in the 950 MHz func constraints: 370 failing endpoints at global route in three groups (skid select to stage F; mem_req_ready to miss and tags; clock-gate enables); threshold-voltage swaps of 647 cells took global route to +16.5 ps with SLVT 8.1%
flow-27,2026-12-23,08c75f3+,signoff,12.4,0.0,5.8,0,0,5332,38947,950 MHz grade by threshold voltage on release 1.2's footprint and netlist; three starts stopped (ENIF_VT_MARGIN; EST-0104 after the tree; EST-0104 in the ECO repair) and were fixed in the checkout; global route +16.3 ps no overflow 27.31%; extraction -36.2 ps before the ECO stage and +15.5 ps after 46 swaps and repair; SIGNOFF PASS enif_tc_950 and enif_tc (+136.4 ps at 850 MHz); own checks pass with footprint equal to release 1.2; utilization 52.4% (5462 um2); 820 hold cells in 83.7 um2; SLVT 8.9%; power 70.50 mW at 950 MHz and 63.23 mW at 850 MHz
revb-b7,2026-12-23,08c75f3+,signoff,14.3,0.0,2.9,0,0,5337,38980,revision B by its unchanged ECO on flow-27: 34 added 1 removed 0 moved; SIGNOFF PASS enif_tc_revb_950 and enif_tc_revb but hold +2.9 ps under the +4 ps goal on a scan hop rerouted by the ECO; saving exactly 1
revb-b8,2026-12-23,01b42ff,signoff,13.7,0.0,7.5,0,0,5339,39002,revision B on flow-27 with the ECO's hold margin raised to 8 ps: 56 added 1 removed 0 moved 145 nets rerouted; SIGNOFF PASS enif_tc_revb_950 (30 passed) and enif_tc_revb (31 passed; setup +137.7 ps); saving exactly 1; utilization 52.4% (5469 um2); 844 hold cells in 86.1 um2; own checks pass
release-2.0,2026-12-23,0d4e0c5,signoff,12.4,0.0,5.8,0,0,5332,38947,make signoff then make -j2 handoff from a clean checkout at 8 flow and 7 sign-off threads: 133 min beside CI and other runs and 13 min; SIGNOFF PASS for enif_tc (30) enif_tc_950 (30) enif_tc_revb (31) enif_tc_revb_950 (30); own checks pass for both; 6_final.odb and 6_final.v byte-identical to flow-27 and revb-b8 (GDS differs only in date fields); 36 hand-off checks pass; signoff run --release gives SIGNOFF PASS for all four
flow-28,2026-12-24,195034d,signoff,17.9,0.0,6.1,0,0,5329,39055,mended core-reset acknowledges and STATUS[1] in the RTL; four LVT insertion buffers after the tree (348.4 ps on placement estimates) and one trimmed to RVT on the extraction (339.8 to 350.6 ps); scan_en given nine periods into ring_clk in the flow SDC after a first start stopped in the post-tree repair on 265 scan_en endpoints; global route +16.5 ps no overflow 27.18%; SIGNOFF PASS enif_tc_950 (30) and enif_tc (faults failed on a stale fault patch which was written again: 6 of 6); mean clk arrival 351.0 ps at SS; skew 68.7 ps; own checks pass; utilization 52.3% (5459 um2); 911 hold cells in 93.0 um2; SLVT 7.6%; power 70.57 mW at 950 MHz and 63.28 mW at 850 MHz
revb-b9,2026-12-24,195034d,signoff,16.9,0.0,8.1,0,0,5336,39115,revision B by its unchanged ECO on flow-28: 61 added 1 removed 0 moved 219 nets (sign-off's frozen check); SIGNOFF PASS enif_tc_revb_950 (30) and enif_tc_revb (31; setup +140.9 ps); saving exactly 1; utilization 52.4% (5466 um2); 940 hold cells in 95.9 um2; own checks pass
release-2.0.1,2026-12-24,9dd3b32,signoff,17.9,0.0,6.1,0,0,5329,39055,make signoff then make -j2 handoff from a clean checkout at 8 flow and 7 sign-off threads: 117 min beside CI and other runs and 13 min; SIGNOFF PASS for enif_tc (30) enif_tc_950 (30) enif_tc_revb (31) enif_tc_revb_950 (30); own checks pass for both; 6_final.odb and 6_final.v byte-identical to flow-28 and revb-b9; 36 hand-off checks pass with netlist LEF and Liberty identical to those from flow-28 and revb-b9
