flow-18 to flow-20: new clock tree and the ECO stage
====================================================

We built flow-18 from flow-17's synthesis and placement (the registered miss-queue head,
commit 6b5a206) with the clock tree of 8f82b98 (gates fed from the trunk, no delay or fork
buffers ahead of the register tree), at 6 threads for the clock tree and route and 8 for
the ECO stage. ``make route`` took 67 minutes, 53 of them in detailed route.

========================================  ============  ============
stage                                     flow-16       flow-18
========================================  ============  ============
hold buffers after the clock tree         3,571         2,954
setup after clock-tree repair (flow SDC)  not kept      +5.2 ps
global route overflow                     0             0
hold buffers at global route              276           182
setup after global-route repair           +0.1 ps       +5.6 ps
========================================  ============  ============

Global route (5_1_grt.log) ended with no overflow::

  Layer   Resource   Demand   Usage (%)
  M2        311513   139167     44.67%
  M3        417444   170877     40.93%
  M4        322725   101844     31.56%
  M5        420226    54153     12.89%
  M6        382562   137248     35.88%
  M7        382738     4859      1.27%
  Total    2237208   608148     27.18%   0 / 0 / 0 overflow

The ECO stage crashed twice in ``remove_buffers`` before it ran through::

  [INFO FLW-0081] 422 of 3136 hold buffers in 1792 groups are spare
  Signal 11 received
   2# grt::GlobalRouter::removeNet(odb::dbNet*)
   4# odb::dbNet::mergeNet(odb::dbNet*)
   5# rsz::UnbufferMove::removeBuffer(sta::Instance*)

Moving the removal ahead of the incremental global route did not help, so the stage now
counts the spare buffers and keeps them. The third run repaired 5 slew nets and 4 hold
endpoints (setup needed nothing at a 5 ps margin), then rerouted every net in the same
session as the repair, as eco-05 had on flow-16. Its own table, on the flow's extraction::

  figure                         before      after
  setup, slow (ps)                  8.3        4.6
  hold, fast (ps)                   1.5        4.5
  slew pins, slow                     2          0
  cells added                                   10
  route violations                               0

The own checks pass on this database: latest clk register 290.5 ps (mean 255.5 ps) against
370.1 ps in flow-16, skew 56.1 ps, utilization 51.6%, SLVT 7.4%, and every chain shifts
(369 to 370 flops on clk, 364 on ring_clk).

The sign-off (``signoff run signoff/enif_tc.toml -j 8``, 13 minutes) gave setup +4.6 ps
and hold +4.5 ps, no slew miss, and failed routing, drc and lvs::

  fail rules/Corner_Spacing/M3: 3519 in .../routing/violations.txt
  fail rule/M3.S.6: 1309 of 'Min. corner-to-corner spacing between two M3 : 20nm'
  fail gds/wires: 4 wires, vias or pins of the database are missing from the GDS
  fail slew/func/TT: 85.854 ps (at most 60), stage_output.tex_trilinear$_SDFF_PN0_/CLK

``drt::check_drc`` over one 40 x 30 um box found 29,417 markers in the ECO's route and 33
in the flow's own route before it, while the ECO's detailed_route reported no violation
at its end. The route made in the session that had run repair and extraction is not
usable.

flow-19 kept the wires of every net that the stage did not touch, removed those of the 20
touched nets, and ran detailed route in a session of its own with the flow's arguments
(eco_route.tcl). Its first pass reported 588,261 violations at 50% after four minutes, at
16.9 GB, as eco-01 had on flow-16, and we stopped it. flow-20 runs the flow's own way
once the stage has repaired: a full global route, every signal wire removed, and detailed
route in its own session.

Not checked: why the same detailed_route command gives a dirty route in the ECO session,
and the clock-pin slew miss at TT, which the next run has to show again or not.

flow-20
-------

flow-20 repaired as flow-18 had (5 slew nets, 4 hold endpoints, 10 cells added, one
resized), ran a full global route, removed every signal wire and routed in a session of
its own (commit 903e2bf). Detailed route took 40 minutes at 10 threads and ended with no
violation, and the whole stage with fill, final report and GDS 45 minutes. The route has
the same wire length and vias as flow-18's (354,057 um, 461,051 vias), so the geometry is
the same and what broke flow-18 was the database written after extraction in the same
session, which the stage no longer does.

The sign-off (``signoff run signoff/enif_tc.toml -j 10``, 15 minutes) passes routing, DRC
and LVS, and its only failures are the three rows of signoff/pending that nothing fails
under any more and one clock pin::

  fail slew/func/TT: 85.854 ps (at most 60), stage_output.tex_trilinear$_SDFF_PN0_/CLK; 1 of 5922 pins over

=====================================  ===========  ===========  ===========
figure                                 flow-16      flow-18      flow-20
=====================================  ===========  ===========  ===========
setup slack, func, SS                  -12.9 ps     +4.6 ps      +4.6 ps
hold slack, FF                         -2.0 ps      +4.5 ps      +4.5 ps
slew pins over 320 ps (SS/FF)          24 / 27      0 / 0        0 / 0
clock-pin slew over 60 ps at TT        0            1            1
routing, DRC, LVS                      pass         fail         pass
latest clk register (measure.py)       370.1 ps     290.5 ps     290.5 ps
clock skew (sign-off / measure.py)     63.7 / 66.9  53.7 / 56.1  53.7 / 56.1
hold buffers                           3,847        3,140        3,140
static IR drop                         0.66%        0.50%        0.50%
=====================================  ===========  ===========  ===========

The clock pin over the TT limit is the flop tex_trilinear, 59 um from its leaf buffer
below the output stage's clock gate (clkbuf_2_0_0_stage_output.output_clk, BUFx8, 11 pins
over 46 x 32 um). The flow loads the slow and fast corners only, so the tree builder and
repair never saw the 60 ps limit at TT. It stands in signoff/pending. The fix is a leaf
split or move in cts_post.tcl and a TT clock-pin slew check at the clock-tree stage, which
needs another run from the clock tree.
