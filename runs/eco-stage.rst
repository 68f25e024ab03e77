eco-stage: repair on the extracted routed database of flow-16
==============================================================

The ECO stage sits between detailed route and fill. Detailed route now stops at
5_2_route.odb, which make keeps as 5_2_pre_eco.odb, and flow/scripts/eco_repair.tcl always
starts from that copy, so the stage can run again on its own (``make eco``). It extracts
the routed wires with the sign-off's rules and cut resistances, reads the SPEF into the
slow and the fast corner, and sources constraints/enif_tc_func.sdc the way the sign-off
does: after the parasitics, with the clock tree marked as built, and with the SPEF read
again afterwards, because the port delays ask for clock arrivals. It then runs, in this
order:

- repair_design with a 10% slew and capacitance margin,
- removal of spare hold buffers (see below),
- repair_timing -setup with a 5 ps setup margin, keeping a 4 ps hold margin,
- repair_timing -hold with a 4 ps hold margin, keeping the 5 ps setup margin,
- detailed_placement with every unchanged cell locked, so only new and resized cells move,
- a full global route and a detailed route of every net, with all old wires removed
  (routing only the changed nets failed, see the runs below),
- a second extraction, and a before-and-after table in its log.

Shift mode is not loaded in the stage. Case analysis on scan_en leaves every SI hold check
in place in func, and both hold misses of flow-16 are the same path in both modes, so the
func session sees the shift paths. With scan_en at 1 the clock gates' SE pins are held at
1 (gate_test is scan_en or core_rst), and the stock Liberty then passes no clock edge
through them, so a shift session in OpenROAD would leave the gated registers untimed. The
flow's own SDC is not used either, because with scan_en free it times scan_en to the SE
pins at the core period, which neither sign-off mode does (the worst setup endpoint of
flow-16's repair at global route was such an SE pin). The sign-off run judges shift on its own.

We developed the stage on a copy of flow-16's route results in build/eco_dev with 6
threads, in runs eco-01 to eco-05.

Slew
----

All 27 pins over Liberty's 320 ps in flow-16 sit on one net, the leaf net7768 of the buffer
tree that placement repair built for ``stage_f.g_register[1].lane_fields[180]``. That bit
is the line x coordinate f_lx[1][3][1], which the tag array compares against the key of
every entry, so it reaches several hundred comparator inputs through a tree of placement
buffers (place7780, then place7765, place7775, place7778 and place7779, then leaves such
as place7769).

=====================  ==========================================================
net7768
=====================  ==========================================================
driver                 place7769, BUFx10_ASAP7_75t_L at (157.7, 7.6) um
fanout                 102 (47 OA211x2 A2, 47 NAND2x1 B, 4 AO21x1, 4 NOR2x1)
load box               158.7 to 174.6 um by 3.0 to 13.8 um (tag array, south band)
routed length          98.9 um: M2 36.1, M3 45.9, M4 15.6, M5 1.3
capacitance            72 fF of pins, 16 fF of wire (extracted), 19 fF (global-route estimate)
resistance             8.7 kOhm extracted, 287 segments, about 88 Ohm per um
worst pin slew         _62447_/B: 137 ps at placement estimate, 157 ps at global-route
                       estimate, 339 ps (SS) and 350 ps (FF) extracted
=====================  ==========================================================

The wire capacitance agrees with the estimate, but the resistance does not. The estimates
use 32 to 46 Ohm per um on M2 and M3, while the extracted leaf has about twice that over
its routed length, cuts included. With 72 fF of pins behind that resistance, the far pins
see more than twice the estimated slew. A 20% margin on the estimate cannot cover that,
which is why SLEW_MARGIN left the pins where they were.

The fix is repair on the extracted wires. In the stage, repair_design finds the leaf and
two other nets over the 10% margin and gives each a buffer (``load_slew*``), which splits
the 102 pins. Earlier in the flow, the cause would be met by layer resistances for the
estimates that match the extraction on M2 and M3 (LAYER_PARASITICS_FILE), or by a smaller
fanout on the leaves of such broadcast trees. Neither has been run through placement yet.

Hold
----

The hold miss in func and shift at FF is ``scan_in[7]`` through ``scan_in7_buffer`` to the
SI pin of ``g_bank[0].bank_pair.texel_h1[21]``, the first flop of chain 7. The port sits at
the west end of the north edge (3.9, 121.6) um, and the flop lies 114 um east, so the port
buffer drives 133 um of wire, 114 um of it on M6. We timed the same path in the flow's own
view (5_1_grt.odb with 5_1_grt.sdc and global-route parasitics, as the flow's hold repair
saw it) and took the sign-off's from its hold.rpt.

===================================  ============================  ===========================
at the fast corner                   flow, global route            sign-off, FF
===================================  ============================  ===========================
reference pin of the input delay     stage_output.i_issue[0] CLK   tags.entry_key[1930] CLK
reference arrival                    212.3 ps                      194.6 ps
input delay, min                     0                             0
capture clock at texel_h1[21]        238.6 ps                      221.1 ps
capture minus reference              26.4 ps                       26.5 ps
port buffer and wire to SI           45.4 ps (24.0 fF)             34.0 ps (15.9 fF)
slew at SI, library hold time        86 ps, -0.1 ps                60 ps, 2.5 ps
slack                                +12.4 ps                      -2.0 ps
===================================  ============================  ===========================

The two views pick different reference pins, because the flow fixed its pin when the
constraints were written after the clock tree. Both pins still lead the capture flop by the
same 26.5 ps, and the minimum input delay is 0 in both, so the input delay and the clock
arrival are not what differ. The global-route estimate puts 24.0 fF on the buffer's net,
mostly M6, where the extraction finds 15.9 fF. The flow therefore saw 11.4 ps more data
delay and, through the slower slew, a 2.6 ps smaller hold requirement, which used up its
10 ps hold margin. The shift session of the sign-off gives the same path and figures.

The stage repairs the path where it is, with the extracted wire: repair_timing -hold puts
buffers ahead of the SI pin. The other miss, ``miss.fill_beat[7]`` to bank wd_in[7]
(-1.2 ps), is repaired in the same pass. Note that chain 7 starts 114 um from its port,
and a chain that starts at the flop nearest its port would need no buffer there.

Hold buffers
------------

flow-16 carries 3,847 hold buffers (BUFx2_ASAP7_75t_R), 3,571 from the repair after the
clock tree and 276 from the repair at global route. We followed each one forward through
hold buffers, buffers and inverters to the pins it delays, and read the hold slack of those
pins on the extracted parasitics (the lower of the two corners).

===================  ========  =============================================  ===================
endpoint class       buffers   what they delay                                median hold slack
===================  ========  =============================================  ===================
SRAM inputs          532       527 write-data, 4 address, 1 enable pins       18.1 ps
scan paths           1,661     1,645 flop to SI, 16 from scan_in ports        19.4 ps
ports                964       469 after input ports, 495 before outputs      21.9 ps
other                690       635 flop D pins, 55 logic inputs               25.6 ps
total                3,847
===================  ========  =============================================  ===================

The endpoints that these buffers serve keep a median of about 20 ps of hold slack, on top
of the 8 ps of uncertainty that the constraints already hold. The repair after the clock
tree worked on placement estimates with HOLD_SLACK_MARGIN = 10 ps, and where we compared
the two (scan_in[7]) the estimate ran heavier than the extraction, which makes a hold path
look slower than it is. One BUFx2_ASAP7_75t_R takes 11 to 15 ps at FF with a light load
and up to 29 ps with 6 fF (the sign-off's hold.rpt). Dividing each endpoint group's slack
less 4 ps by 11 or 15 ps gives 2,400 or 1,600 buffers that the extracted wires do not need.
That is an upper estimate from one timing session.

The stage takes out what it can prove spare on the extracted wires. Hold buffers linked
through other buffers and inverters form 1,953 groups. A group's budget is the worst hold
slack through any of its buffers less the 4 ps margin and 5 ps for the merged wires, and
buffers leave, the fastest first, while their delays (read from the timing graph) fit. On
flow-16 that frees 610 buffers, and the hold repair that follows adds 14, one more than
without the removal (session x11 on global-route estimates for the changed nets)::

  [INFO FLW-0081] 610 of 3847 hold buffers in 1953 groups are spare
  [INFO RSZ-0026] Removed 610 buffers.
  [INFO RSZ-0046] Found 16 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 14 hold buffers.

The grouping is coarse: an inverter that fans out to several chains puts them all in one
group under its worst slack. Most of the rest is taken back at the cause, ahead of
routing:

- a hold margin at the clock tree of a few ps instead of 10, since the ECO stage now
  repairs hold on the extracted wires with its own 4 ps margin,
- delay cells for hold repair instead of BUFx2 chains (the HB cells are barred by the
  ``*xp*`` pattern of the flow's don't-use list), which would need about half the cells,
- scan chains that start at the flop nearest their port and link neighbours only.


Runs
----

eco-01 repaired as planned and then failed in detailed route. The repair lines::

  [INFO RSZ-0034] Found 3 slew violations.
  [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -12.879 |  ...  | tags.entry_key\[708\]$_DFFE_PP_/D
    final |       0 |       0 |        3 |      0 |     0 |    +0.0% |   10.381 |  ...  | stage_f.g_register\[0\].lane_fields\[188\]$_DFF_P_/D
  [INFO RSZ-0046] Found 15 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 13 hold buffers.

detailed_placement moved the 19 new cells by 29.5 um in all (6.3 um at most). The nets
whose pins changed lost their wires and got new guides from global_route -start_incremental
and -end_incremental. detailed_route then assigned tracks to every net of the block, ran its
first iteration over the whole die (18.5 GB at 6 threads), and reported::

  Error: checkConnectivity break, net scan_out3_buffer_net

on 1,832 nets, far more than the ECO had touched, and crashed with a segmentation fault
after 25 minutes.

eco-02 removed every wire after the incremental global route, so that all nets were routed
from their guides. We stopped it by hand 19 minutes after it started, halfway through the
first iteration of detailed route, to run the removal of spare hold buffers in the same
route.

eco-03 added that removal (610 buffers). detailed_route stopped at once::

  [ERROR DRT-0218] Guide is not connected to design for net net12180

The incremental global route had not renewed the guide of a net that remove_buffers merged.
Since every net is routed again anyway, eco-04 ran a full global route in place of the
incremental one, and stopped earlier::

  [ERROR GRT-0267] Net net12180 has disconnected segments.
  [WARNING EST-0165] Exception during parasitic update: GRT-0267.

Without the incremental mode, the resizer estimated the merged net from its two old
guides. eco-05 keeps the incremental global route around the repair, for the estimates of
changed nets, and runs a full global route after it for the guides.

In eco-05, detailed route reached no violation in five iterations::

  [INFO DRT-0199]   Number of violations = 15925.
  [INFO DRT-0199]   Number of violations = 2098.
  [INFO DRT-0199]   Number of violations = 1688.
  [INFO DRT-0199]   Number of violations = 69.
  [INFO DRT-0199]   Number of violations = 0.

The stage printed its table from the second extraction::

  figure                         before      after
  setup, slow (ps)                -12.9       32.4
  hold, fast (ps)                  -1.9        0.6
  hold, slow (ps)                   8.0       13.7
  setup, fast (ps)                269.0      269.9
  setup TNS, slow (ps)           -113.4        0.0
  slew pins, slow                    24          0
  slew pins, fast                    27          0
  cells added                                   20
  cells removed                                610
  nets changed                                 619
  route violations                               0

It took 63 minutes at 6 threads (16.7 GB at most), most of them in detailed route. Then
write_db printed ``Error: eco_repair.tcl, 283 wrong # args: should be "at_mean_arrival
clock"`` and the run exited with status 1. The database had been written in full (42,424
nets, none unrouted), and fill, the final report and GDS ran on it (3 minutes). We have not
found the cause. In side sessions, write_db ended cleanly after the constraints, the
repair, legalization and both global routes with detailed route left out, and after a
second extraction of the routed result. It fails only in the session that ran detailed
route with the project's SDC sourced, whose sdc.tcl wraps the input-delay commands. The
flow's own detailed route reads the written 5_1_grt.sdc and ends cleanly, so the next step
is a route session of its own that reads a written SDC, with the repair and the report in
sessions beside it.

Sign-off
--------

``signoff run`` with a copy of signoff/enif_tc.toml pointed at build/eco_dev, ``--only
timing`` (log in build/eco_signoff)::

  PASS  electrical   13 of 13 items passed, 108 s
  PASS  slack        42 of 42 items passed, 109 s
  PASS  clocks       16 of 16 items passed, 354 s
  figures: period_ns=1.176 setup_slack_ns=0.032361 hold_slack_ns=0.000633 ...
  SIGNOFF PARTIAL eco_signoff (not signed off): 8 passed; not run: lock, design, ...

===============================  ==================  ==================
sign-off figure                  flow-16             eco-05
===============================  ==================  ==================
setup, func SS                   -12.9 ps            +32.4 ps
setup, func TT                   +189.7 ps           +189.3 ps
setup, func FF                   +268.7 ps           +269.9 ps
setup, shift SS                  +153.7 ps           +152.7 ps
hold, func and shift FF          -2.0 ps             +0.6 ps
hold, func and shift TT          +3.9 ps             +7.2 ps
hold, func and shift SS          +7.8 ps             +13.7 ps
slew pins over 320 ps, SS/TT/FF  24 / 24 / 27        0 / 0 / 0
clock skew                       63.7 ps             63.5 ps
port skew                        30.5 ps             30.2 ps
cells                            41,930              41,340
cell area, banks excluded        5,650 um2           5,607 um2
hold buffers                     3,847               3,251
route violations                 0                   0
===============================  ==================  ==================

The worst hold path after the ECO is ``stage_t.g_register[0].lane_fields[181]`` to a write
input of ``g_bank[1].bank_pair.bank_h1``, at +0.6 ps. The repair left 4.1 ps on its
estimates for the changed nets, and the full reroute took 3.5 ps of it, so the stage's
4 ps hold margin does not hold after routing. The setup gain comes from the three buffers
that repair_timing put on the miss-queue pointer's fanout to the tag write enables. The RTL
fix of that path (the registered queue head) is not in this database.

eco-06: extraction apart, route of the touched nets only
--------------------------------------------------------

The stage now runs in two sessions (flow/flow.mk). flow/scripts/eco_extract.tcl reads
5_2_pre_eco.odb, extracts it with the sign-off's rules and writes 5_2_pre_eco.spef, and
writes no database. flow/scripts/eco_repair.tcl reads the database and that SPEF (both
corners), repairs as before, legalizes only new and resized cells, and then routes only the
touched nets: those nets lose their wires, ``global_route -end_incremental`` gives them new
guides, and detailed_route (the flow's arguments) keeps every other wire. It writes
5_2_route.odb. The failures of eco-01 and flow-19 came from extracting in the session that
then routed or wrote the database, which rewrites every wire; no session does that now.

eco-06 ran the two sessions on a copy of flow-20's 5_2_pre_eco.odb (the stock route of
flow-20, before its ECO) on 5 threads, then fill, the final report and GDS (46 minutes,
16.3 GB at most)::

  figure                         before after repair
  setup, slow (ps)                  8.3        8.3
  hold, fast (ps)                   1.5        4.2
  slew pins, slow                     2          0
  cells added                                   10
  cells resized                                  1
  nets rerouted                                311

detailed_route stopped in its second iteration with DRT-1231 on a pin of a net that kept
its wires (stage_output.x_texel[58] SI). The revision B test on the same database met the
same pin and then x_texel[84] SI, one restart each: the pins lie in one crowded spot. The
stage therefore takes the wires off every signal net on the cells within 2.5 um of the
named cell (291 nets here) and routes again, up to six times
(flow/scripts/eco_common.tcl). The second attempt routed without the error: 647, 201,
165, 93 and 84 violations, then 82 in each of 42 more iterations that changed nothing.
Of the 82, 69 were spacing between clock wires that kept their wires and VDD or VSS on M1
and M2, and 4 were shorts reported on net12211 and net12213, two nets of the repair. The
sign-off read that route as clean (``signoff run signoff/enif_tc.toml -j 6`` in the work
area, 12 minutes): routing, drc, lvs, slack (setup +8.5 ps, hold +4.2 ps at
FF) and 25 more checks pass, and SIGNOFF OPEN stands only on the TT clock-pin slew of
flow-20's tree (88.5 ps), which the far-register change of cts-07c addresses. We have not
found why the router left those markers or why the sign-off does not see them; the release
run's ECO stage reached 0 violations (README).

Not checked
-----------

- Only the timing group of the sign-off ran on eco-05. DRC, LVS, antennas, routing and the
  power grid were not run on its GDS, and ``make signoff`` has not run with the new stages.
- The write_db error above is caught by eco_common.tcl's save procedure, which fails only
  when the file is missing or empty. Its cause was not found.
- eco-05 rerouted every net. Since eco-06 the stage routes only the touched nets, but
  each DRT-1231 restart still runs the router's first iterations over the whole die.
- The stage loads func only. Shift was judged by the sign-off alone.
- The second global_route prints no report of its own in the log, so whether it rewrote
  every guide or only those that needed it was not checked. eco-03, without it, stopped at
  DRT-0218, and eco-05, with it, routed clean.
- The hold buffers' endpoint classes and the spare estimate come from one timing session on
  flow-16. The earlier-flow fixes named above (layer resistances, hold margin, delay cells,
  chain starts) have not been run.
