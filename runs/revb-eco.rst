revb-eco: revision B patched into revision A's routed database
===============================================================

Revision B is built by ``make revb-eco`` (flow/revb.mk) from revision A's
6_final.odb. The stage runs in four steps.

- ``revb-synth`` synthesizes the patched RTL copy with revision A's settings in the
  flow variant revb, so its 1_2_yosys.v is files.synth of enif_tc_revb.
- flow/scripts/revb_netlist.tcl writes revision A's routed netlist and extracts its
  parasitics with the sign-off's rules, and flow/scripts/revb_patch.py computes the
  patch. It puts the routed netlist, the new
  synthesis and a cofactor of the synthesis into one network and lets ABC merge every
  pair of nets it proves equal (strash, fraig). The cofactor holds each new register at
  the value that switches the change off, a constant or an existing register. A net of
  the synthesis that has no equal in the routed netlist, but whose cofactor does, is a
  changed version of that routed net, which is then driven anew by a copy of the new
  logic. Each round ends with the same proof over all 7,424 compared endpoints.
- flow/scripts/revb_eco.tcl applies the patch, places each new cell at the centre of
  its neighbours, puts the new flop on its anchor's clock leaf and right after it in
  its scan chain, legalizes with every unchanged cell locked, repairs slew, setup and
  hold with revision A's extracted parasitics on all untouched nets, routes, restores
  the fillers that no changed cell overlaps, fills the gaps, writes 6_1_fill.odb and
  only then extracts the result for its before-and-after table.
- The flow's own final and GDS steps then run in the revb variant.

revb-01 to revb-05 were made on flow-16's database (the RTL of commit 7c44326) with
eco/enif_tc_revb.patch applied to that same RTL, so that the patch holds revision B's
change alone. From revb-06 on, ``make revb-eco`` runs on flow-18, whose RTL registers
the miss queue head.

Patch
-----

======================================  ===============  ===============  ===============
figure                                  first try        patch, flow-16   patch, flow-18
======================================  ===============  ===============  ===============
new registers                           2                1 (t_replay)     1 (t_replay)
change switched off by                  both flops at 0  t_replay =       t_replay =
                                                         t_collide        t_collide
compared endpoints                      7,424            7,424            7,428
endpoints that differ before the patch  121              120              120
nets driven anew                        6                1                1
endpoints given their own copy          0                3                1
cells added by the patch                41               114              32
cells removed by the sweep              7                1                1
rounds to a full proof                  2                4                3
======================================  ===============  ===============  ===============

The first try was a throwaway change of our own (a compare flop at T and a flag at I),
used to build the stage before the patch existed. It was never committed.

With the patch, no constant of t_replay switches the change off (120 endpoints still
differed with t_replay at 0), because t_replay replaces t_collide in the issue
decision. The stage now also tries the three registers whose inputs are nearest to the
new one's on 256 random patterns, and t_replay = t_collide leaves 2 endpoints. Those two
(``request_input.ready``, where f_replay replaces f_collide in the req_ready drop, and
``sched.issued[1]``) and then ``tags.hit[6]`` get their own copy of the new cone. Those
copies make most of the 114 cells, against 28 cells and the flop in the synthesis of
the change itself. On flow-18 only ``request_input.ready`` needs its own copy, and the
patch adds 32 cells.

Placement and repair
--------------------

::

  [INFO FLW-0093] stage_t.t_replay$_DFF_P_ on leaf clknet_4_13__leaf_stage_t.g_gate\[0\].lane_gate.gated_clk
  [INFO FLW-0096] stage_t.t_replay$_DFF_P_ joins chain 5 after stage_t.t_collide$_DFF_P_
  [INFO FLW-0097] Scan chain 5: 370 flops
  [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
       0* | ... |  -12.879 | ... | tags.entry_key\[708\]$_DFFE_PP_/D
    final | ... |   10.381 | ... | stage_f.g_register\[0\].lane_fields\[188\]$
  [INFO RSZ-0032] Inserted 19 hold buffers.
  [INFO FLW-0099] 114 patch cells, 308 nets to route

The 114 cells legalized with a largest move of 14.4 um, and 137 cells with the repair
buffers with 19.7 um. The chains hold 368 to 370 flops on clk and 364 on ring_clk
(1.6% apart). The worst hold miss before repair, -33.2 ps, was the new scan link from
t_replay into the SI of the next flop of chain 5. Setup went from -12.9 ps (flow-16's
own miss) to +10.4 ps, but the patched nets had no wires then, so that figure rests on
wire-load estimates for them.


On flow-18 (revb-06) the same steps gave::

  [INFO FLW-0093] stage_t.t_replay$_DFF_P_ on leaf clknet_4_14__leaf_stage_t.g_gate\[0\].lane_gate.gated_clk
  [INFO FLW-0096] stage_t.t_replay$_DFF_P_ joins chain 6 after stage_t.t_collide$_DFF_P_
  [INFO FLW-0097] Scan chain 6: 370 flops
  [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
  [INFO RSZ-0098] No setup violations found
  [INFO RSZ-0032] Inserted 1 hold buffers.
  [INFO FLW-0099] 32 patch cells, 91 nets to route

The 32 cells legalized with a largest move of 12.3 um, and 35 cells with the repair
buffers with 21.1 um. The clk chains hold 369 or 370 flops and the ring_clk chain 364
(1.6% apart).

Route
-----

In revb-01 detailed_route found 1.5 million violations in its first iteration and then
crashed::

  [INFO DRT-0195] Start 0th optimization iteration.
      Completing 30% with 596183 violations.
      Completing 100% with 1526583 violations.
  Error2: bp.y() >= ep.y()( 62361 15003 ) ( 62361 15003 )
  Error: checkConnectivity break, net scan_out3_buffer_net

revb-02 took the guides away from every untouched net and got the same count, so the
router was not routing those nets again. It was reading their wires as broken. We ran
``drt::check_drc`` over one 20 x 20 um box (40 to 60 um by 10 to 30 um, far from the
patch) on several databases:

==============================================  ==================================
database                                        markers in the box
==============================================  ==================================
flow-16 5_2_route.odb                           25 (spacing and end of line)
flow-16 6_final.odb                             25
flow-16 6_final.odb after extract_parasitics    38,181
revision B placed, before route (revb-02)       37,881
flow-18 6_final.odb                             38,787
==============================================  ==================================

The three large counts are mostly Short and Rect Only (10,000 each, where the report
stops counting) and Min Area (8,778 to 8,935).

extract_parasitics rewrites the encoding of every wire of the database it runs on, and
detailed_route then reads that wiring with shorts and area errors everywhere. The stage
extracted revision A in its own session before the patch, so every untouched net looked
broken to the router. The extraction now runs in the netlist session, which writes no
database, and the routed result is extracted only after 6_1_fill.odb is written
(flow/scripts/revb_extract.tcl). The flow's final report writes 6_final.odb before it
extracts, so flow-16's database was clean. flow-18's is not, because its ECO stage
extracts its routed result before it writes 5_2_route.odb.

revb-03 and revb-04, with the extraction moved out of the session, stopped 20% into the
first iteration on one untouched net (net9106, 25 pins, the scan enable of a group of
tag flops), once with the guides of the untouched nets taken away and once with every
guide kept::

  [ERROR DRT-1231] Pin tags.entry_key\[2097\]$_DFFE_PP_/SE does not have access point

No changed cell lies within 5 um of that flop. The route now catches DRT-1231, takes the
wires of the named pin's net away too and runs detailed_route again (at most four
times). revb-05 did so once and then routed the 308 touched nets and net9106 with only
those nets losing their wires. Its iterations ended with 2,266, 354, 269 and 0
violations, and check_antennas found none. The first and second iterations still visit
the whole die (11.5 minutes each at 6 threads), so the session took 42 minutes at
17.0 GB. Its fill step then stopped on a Tcl error of ours (a line break inside a
bracketed list), so revb-05 left no database. That error is fixed.

revb-06 ran ``make revb-eco`` on flow-18 and met that database's broken wires, as
revb-01 had met the ones it made itself (584,828 violations at 30% of the first
iteration, 17.3 GB). We stopped it. Revision B's route on flow-18 is therefore a full
reroute of the signal nets (``make revb-eco REVB_ROUTE=full``, revb-07): every signal
net loses its wires, a full global route gives new guides, and detailed_route routes
them all. Macros, pins, the outline, the power grid and every clock-tree cell stay where
they are.

flow-20, whose ECO stage no longer writes a database after extracting it, became revision
A's database before the incremental route could be tried on it. The revision B run of
record, revb-b1, is ``make revb-gds REVB_ROUTE=full`` on flow-20, and full is now the
default of flow/revb.mk. The requirement that only the touched nets be routed is therefore
not met by that run. The incremental route (revb-05 on flow-16) took 42 minutes at 6
threads against about 50 for the full one, because its first iterations still visit the
whole die.

revb-07 on flow-18
------------------

revb-07 routed every signal net of a kept copy of flow-18 with revision B's patch. The
global route had no overflow, and detailed_route ended after eight iterations (15,603,
2,028, 1,784, 59, 3, 2, 2 and 0 violations) with no antenna violation. The session then
stopped in fill::

  [INFO FLW-0087] Restored 41945 of 42001 fillers
  [INFO DPL-0001] Placed 42002 filler instances.
  [WARNING DPL-0005] Overlap check failed (41950).

filler_placement does not see instances made after the placer built its grid, so it
filled over the fillers put back by hand. The fill step now lets filler_placement fill
every gap and gives each filler that matches one of revision A's in master, place and
orientation its old name back. We ran that step, the final report and GDS by hand on
revb-07's 5_2_route.odb (41,879 of 42,001 fillers back in place), then
``signoff run signoff/enif_tc_revb.toml -D reva=<the kept copy>`` (14 minutes at 6
threads) and ``make own-checks-revb`` with the same start.

==========================================  ============  ==================
figure                                      flow-18       revb-07
==========================================  ============  ==================
setup slack, func, SS                       +4.6 ps       +7.6 ps
hold slack, FF                              +4.5 ps       -2.0 ps
cells added, removed, moved (frozen check)                35, 1, 0
nets rerouted (frozen check)                              33,450
check_drc markers in the 20 um box          38,787        8
==========================================  ============  ==================

Sign-off gave SIGNOFF FAIL with 27 checks passed, among them frozen, equiv, routing, drc,
lvs, goals, bench, coverage and mutants. The own checks passed (scan shift through all 16
chains of 364 to 370 flops, four-state reset, utilization 51.7%, skew 53.7 ps, insertion
290.3 ps, SLVT 7.4%, floorplan, macros and supply shapes against the start). It failed::

  fail hold/func/FF: -0.002019 ns (at least 0), scan_in[8] to stage_output.r_sideband[31]$_DFF_P_/SI
  fail slew/func/TT: 83.169 ps (at most 60), stage_output.tex_trilinear$_SDFF_PN0_/CLK
  error run: runs/signoff.csv has no row for enif_tc_revb

The clock-pin slew is revision A's own miss on the same pin. The hold miss is new, and
comes from the full reroute: hold was repaired before the route on revision A's wires,
and the rerouted port wire of scan_in[8] no longer leaves the margin. The frozen check
counts no fill, so the 122 fillers replaced around the new cells are not in cells_added.
No run was recorded with --record.

revb-b1: revision B on flow-20
------------------------------

``make revb-gds FLOW_WORK=build/flow_b REVB_ROUTE=full`` ran on a copy of flow-20's
results. It read flow/scripts/revb_eco.tcl before the fill fix of b401d59, so the
session routed cleanly (0 violations after 8 iterations, 51 minutes at 6 threads, peak
16.3 GB) and then stopped in fill on the old Tcl error. We finished it from its
5_2_route.odb with the fixed fill in a session of its own, then the flow's final report and
GDS (build/revb_route/recover_b1.sh, not committed). The database was copied to
build/flow/results/asap7/enif_tc/revb for the sign-off. Its own table (flow extraction)::

  figure                         rev. A     routed
  setup, slow (ps)                  4.6       12.1
  hold, fast (ps)                   3.3       -4.3
  hold, slow (ps)                   9.0        6.0
  slew pins, slow                     0          0

The sign-off (``signoff run signoff/enif_tc_revb.toml -j 10 --record``, 9 minutes) gives
SIGNOFF OPEN: 28 checks pass, frozen among them (35 cells added, 1 removed, none moved,
24,377 nets rerouted), and the goals hold the saving at exactly 1. Two listed misses stay:
hold at FF by -2.0 ps on scan_in[8] to stage_output.r_sideband[31] SI, as in revb-07, and
the TT clock-pin slew of revision A (83.2 ps). The own checks for revision B pass (scan
shift through the 16 chains of 364 to 370 flops, four-state reset on the netlist,
utilization 51.7%, SLVT 7.4%, skew 53.7 ps, latest clk register 290.3 ps, floorplan check,
macros and supply shapes unchanged).

revb-08: the incremental route on flow-20
-----------------------------------------

``make revb-eco REVB_ROUTE=incremental`` ran on a copy of flow-20's results (work area of
its own, 5 threads, 67 minutes) with the revision B scripts of c69f9e6, whose DRT-1231
retry then took away only the named pin's net. The patch placed 32 cells and 91 nets were
to be routed. detailed_route stopped twice with DRT-1231, at stage_output.x_texel[58] SI
and then x_texel[84] SI, flops in adjacent rows at the same x; each restart ran the first
iterations over the whole die again (about 11 minutes each). The third attempt went 629,
239, 237, 161 and 158 violations and then 158 in each of 18 more iterations that changed
nothing; all 158 were spacing between kept clock wires and VDD or VSS on M1 and M2. Its
table (flow extraction)::

  figure                         rev. A patch placed     routed
  setup, slow (ps)                  4.6    -1148.2       14.0
  hold, fast (ps)                   3.3        3.3        4.8
  hold, slow (ps)                   9.0        9.0        8.9
  nets rerouted                                            93

(-1148.2 ps is the patch placed with its nets unrouted and unrepaired.) The sign-off of
that database (``signoff run signoff/enif_tc_revb.toml -j 4`` in the work area, with the
hold row taken off its pending list) gives SIGNOFF OPEN, 30 checks passed: routing, drc,
lvs and frozen pass (35 cells added, 1 removed, 0 moved, 134 nets rerouted against 24,377
in revb-b1), setup +7.9 ps and hold +4.8 ps at FF, so the hold miss of revb-07 and revb-b1
on scan_in[8] is gone with the kept port wire. Only the TT clock-pin slew of flow-20's tree
(85.9 ps) stays open. The retry now clears every signal net within 2.5 um of the named
cell (flow/scripts/eco_common.tcl), and incremental is the default route of revision B.

revb-b2 and revb-b3: the release run
------------------------------------

In the first release run (``make signoff`` from a clean checkout of da5754f, revision A
flow-21) the patch step reported::

  change off with {'stage_t.t_replay/QN': ('stage_t.t_collide/QN', False)}: 3 of 7428 endpoints still differ
  round 2: 2 endpoints differ, 0 new registers to connect
    request_input.ready/D rewired
    tags.hit[2]/D rewired
  cells added 98, removed 1, nets driven anew 1

On flow-20 the same step had proven tags.hit[2] equal and rewired only request_input.ready
(32 cells). Here ABC's fraig, at its default of 100 backtracks a SAT problem, left tags.hit[2]
unproven, and the patch drove that endpoint from a copy of its whole cone in the patched
synthesis, placed at the centre of its neighbours. The route was clean (0 violations), but
the sign-off (revb-b2) failed::

  slack setup/func/SS -0.34242 ns (at least 0), stage_f.g_register[0].lane_fields[171]$_DFF_P_/QN to tags.hit[2]$_DFF_P_/D
  electrical slew/func/SS 9 pins over; worst revb_cell_118/B 0.3777 ns (at most 0.32)

and its record check failed on those figures. The same inputs given to the patch step with
``fraig -C 10000`` gave the 32-cell patch of flow-20 in 80 seconds, and that is the fix
(commit 0a616d2, flow/scripts/revb_patch.py). The patch was correct either way; only its
size and placement differed.

At 0a616d2, ``make signoff-revb`` and then ``make handoff`` ran in the release run's build
folder. Revision A's stages were up to date (their input hashes are unchanged), and revision B
was rebuilt from its patch step (revb-b3; the ECO, its sign-off and its own checks took 28
minutes at 8 threads).
The incremental route had 89 nets to route and ended in 6 iterations (459, 44, 51, 1, 1 and
0 violations) without DRT-1231. Its table (flow extraction)::

  figure                         rev. A patch placed     routed
  setup, slow (ps)                 18.1    -1135.5       18.0
  hold, fast (ps)                   2.3        2.3        4.1
  hold, slow (ps)                  14.3       14.3       14.4
  setup, fast (ps)                230.4     -596.4      230.3
  slew pins, slow                     0          0          0
  nets rerouted                                            89
  route violations                                          0

The sign-off gives SIGNOFF PASS for enif_tc_revb, 31 checks passed: setup +12.6 ps at SS,
hold +4.1 ps at FF, clock-pin slew 38.3 ps at TT, frozen with 34 cells added, 1 removed,
none moved and 127 nets rerouted, and the saving at exactly 1. The own checks pass: scan
shift through 16 chains of 364 to 370 flops, four-state reset on the netlist, utilization
51.7%, SLVT 7.4%, skew 48.3 ps, latest clk register 284.4 ps, the floorplan check (21 items)
and the macro and supply comparison (8 macros, 43,957 supply shapes on 2 nets).
runs/signoff.csv was recorded from this database (``signoff run ... --record``).

The release run, ``make signoff`` from a clean checkout of 0a616d2 (93 minutes for both
revisions at 8 flow threads), built revision B's 6_final.odb and 6_final.v byte for byte as
revb-b3's and gave the same SIGNOFF PASS and figures.

revb-b4: revision B on flow-22
------------------------------

``make signoff`` at 0925bc8 built revision B by its ECO on flow-22's routed database, with
the ECO scripts of release 1.0 unchanged. The patch step found the same 32 cells::

  round 3: 0 endpoints differ, 0 new registers to connect
  cells added 32, removed 1, nets driven anew 1

The new flop joins t_collide's leaf and follows it in its chain, by the same rule as before.
With the chains ordered after the clock tree t_collide now sits on chain 6, which goes
from 369 to 370 flops::

  [INFO FLW-0093] stage_t.t_replay$_DFF_P_ on leaf clknet_4_14__leaf_stage_t.g_gate\[0\].lane_gate.gated_clk
  [INFO FLW-0096] stage_t.t_replay$_DFF_P_ joins chain 6 after stage_t.t_collide$_DFF_P_
  [INFO FLW-0099] 32 patch cells, 85 nets to route

The incremental route ended in four iterations (429, 66, 57 and 0 violations) without
DRT-1231. The ECO's repair added no cell, and no hold cell was needed on the new links.
Its table::

  figure                         rev. A patch placed     routed
  setup, slow (ps)                 16.5    -1112.0       12.7
  hold, fast (ps)                   4.1        4.1        4.1
  hold, slow (ps)                   8.5        8.5        8.9
  nets rerouted                                            85

The sign-off failed only its record check, as revision A's did in flow-22, because
runs/signoff.csv held release 1.0's cell area and wire length::

  SIGNOFF FAIL enif_tc_revb (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

Every other check passed: setup +12.7 ps at SS, hold +4.1 ps at FF, clock-pin slew 35.4 ps
at TT, frozen with 32 cells added and none moved, the saving at exactly 1 on both measured
streams and the hit latency at 8. ``signoff run signoff/enif_tc_revb.toml --record`` on the
same database wrote runs/signoff.csv. The own checks pass: scan shift through 16 chains of
369 to 370 and 364 flops, four-state reset on the netlist, utilization 50.2%, SLVT 7.8%,
skew 65.7 ps and latest clk register 289.3 ps, 694 hold cells in 70.8 um2, the floorplan
check (21 items) and the macro and supply comparison (8 macros, 43,957 supply shapes on 2
nets).

The release run of release 1.1 (clean checkout of 9f3a85f) built revision B's 6_final.odb
and 6_final.v byte for byte as revb-b4's, and with the recorded figures its sign-off gave
SIGNOFF PASS for enif_tc_revb, 31 checks passed. The own checks passed.

Release 1.2 (revb-b5, revb-b6)
------------------------------

revb-b5 ran the ECO scripts of release 1.1 unchanged on flow-23, the first database on the
new outline. The patch took 32 cells and 89 nets, the frozen check passed and the saving
stayed at exactly 1. Its sign-off failed on the setup and clock slew that it inherited
from flow-23 (runs/flow-23.rst), and its hold came to +3.9 ps, under the release's +4 ps.

The new database therefore called for one change, the repair margins. Both ECO stages
now repair on the extraction to 13 ps of setup and 6 ps of hold instead of 5 and 4,
because the route of the touched nets moves slack after the stage's own estimate
(flow-25: 0.2 ps of setup and 0.9 ps of hold in revision A). Nothing else in the scripts
changed.

revb-b6 ran on flow-26, revision A of release 1.2. The incremental route met DRT-1231 on
tags.entry_key[2558]/SE, as revision A's ECO stage did on the same database, cleared the
167 nets within 2.5 um and routed again in six iterations (1,380 down to 0 violations).
Its table::

  figure                         rev. A patch placed     routed
  setup, slow (ps)                 17.6    -1174.6       19.8
  hold, fast (ps)                   5.3        5.3        4.2
  hold, slow (ps)                   8.6        8.6        7.0

The stage's counts include the filler cells that it takes out and puts back. The
sign-off's frozen check counts 36 cells added (32 patch cells and 4 repair buffers), 1
removed, none moved and 262 nets rerouted::

  SIGNOFF PASS enif_tc_revb: 31 passed; not applicable: antenna, rebuilt, levels

Setup is +19.8 ps at SS and hold +5.8 ps at FF, clock-pin slew 33.4 ps at TT, IR drop
0.303%, and the saving exactly 1 on both measured streams. The own checks pass: scan shift
(t_replay in chain 6, 370 flops), the four-state reset check on the netlist, utilization
52.4%, SLVT 7.9%, skew 73.2 ps and latest clk register 293.4 ps, 819 hold cells in
83.6 um2, the floorplan check (21 of 21), and the macro and supply comparison (8 macros,
67,164 supply shapes on 2 nets).

revb-b7 and revb-b8: revision B on the 950 MHz database
-------------------------------------------------------

revb-b7 ran the ECO scripts of release 1.2 unchanged on flow-27, the 950 MHz revision A
(runs/flow-27.rst). Its repair reads the 950 MHz func constraints, as revision A's ECO stage
does. The patch is the same 32 cells, and the sign-off counted 34 cells added, 1 removed and
none moved. Both grades signed off, with the saving exactly 1, but hold came to +2.9 ps at
FF against the release's +4 ps::

  figure                         rev. A patch placed     routed
  setup, slow (ps)                 12.4    -1065.9       14.3
  hold, fast (ps)                   5.8        5.8        2.9

The worst hold endpoint was the scan hop from stage_t.g_register[0].lane_fields[59] into
g_bank[0].bank_pair.texel_h0[5]/SI, through two wire buffers. Revision A holds it at +5.8 ps,
above the stage's 6 ps margin less the estimate, so the repair left it alone, and the route
of the touched nets and their neighbours then took it to +2.9 ps. At FF revision A has 2
endpoints under 6 ps, 27 under 8 ps and 55 under 9 ps, so the new database called for one
change: the ECO repairs hold to 8 ps instead of 6. Setup keeps 13 ps, and nothing else
changed.

revb-b8 ran with that margin on the same database (flow-27's build, with the ECO stage
alone run again)::

  figure                         rev. A patch placed     routed
  setup, slow (ps)                 12.4    -1065.9       13.7
  hold, fast (ps)                   5.8        5.8        7.5
  nets rerouted                                         145

  SIGNOFF PASS enif_tc_revb_950: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS enif_tc_revb: 31 passed; not applicable: antenna, rebuilt, levels

Both passed the record check against the figures that revb-b7 wrote to runs/signoff.csv.

The sign-off's frozen check counts 56 cells added (the 32 patch cells, repair and hold
buffers), 1 removed and none moved. At 950 MHz setup is +13.7 ps at SS and hold +7.5 ps at
FF, power 70.51 mW and IR drop 0.367%. The own checks pass: scan shift (t_replay in chain 6,
370 flops), the four-state reset check on the netlist, utilization 52.4% (5,469 um2), SLVT
8.9%, skew 73.0 ps and latest clk register 296.7 ps, 844 hold cells in 86.1 um2, the
floorplan check (21 of 21), the macro and supply comparison (8 macros, 67,164 supply
shapes) and the footprint against release 1.2.

revb-b9: revision B on flow-28
------------------------------

revb-b9 ran the unchanged patch and ECO scripts (``make revb-gds``, 6 threads) on flow-28,
the revision A of release 2.0.1 (runs/flow-28.rst). The patched RTL is the mended one,
and the patch is again 32 cells with 1 removed::

  figure                         rev. A patch placed     routed
  setup, slow (ps)                 17.9    -1219.7       16.9
  hold, fast (ps)                   6.1        6.1        8.1

  SIGNOFF PASS enif_tc_revb_950: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS enif_tc_revb: 31 passed; not applicable: antenna, rebuilt, levels

The sign-off's frozen check counts 61 cells added (the 32 patch cells and 29 hold buffers),
1 removed, none moved or resized, and 219 nets rerouted. The ECO script's own count reads
184 added and 130 removed, because 129 of the 40,219 fillers did not come back at their
old places and count there as removed and added, which the sign-off does not count. The
insertion buffers and the rest of the clock tree are unchanged (frozen clock_tree: 0
changes). At 950 MHz setup is +16.9 ps at SS and hold +8.1 ps at FF, power 70.57 mW and IR
drop 0.39%, and the mean clk arrival is 351.3 ps at SS. The own checks pass: scan shift
(t_replay in chain 6, 370 flops), the four-state reset check on the netlist, utilization
52.4% (5,466 um2), SLVT 7.6%, skew 73.7 ps, insertion 351.3 ps, 940 hold cells in 95.9 um2,
the floorplan check, the macro and supply comparison (8 macros, 67,164 supply shapes) and
the footprint against release 1.2.
