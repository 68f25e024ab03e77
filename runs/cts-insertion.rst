cts-01 to cts-06: insertion delay of clk at the clock-tree stage
=================================================================

The clock pin sits at the southwest corner. Behind it clk reaches 4,049 ungated flops,
the eight banks (hung on ungated leaves by flow/scripts/cts_post.tcl) and nine clock gates
(ICGx1, RVT) with 1,495 flops below them. Routed in flow-16, the latest clk register sat at
370.1 ps at SS and the mean at 338.1 ps, against the specification's 350 ps. We traced
that tree, tried five changes at the clock-tree stage and put the best into the flow.

How the attempts were judged
----------------------------

Every attempt started from flow-16's placement (3_place.odb of 7c44326) and ran ORFS's
do-cts on 4 threads in a work area of its own, with the attempt's hook scripts given on the
make line. flow/scripts/cts_measure.tcl then routed every net globally on the router's own
layers (clock nets on M4 to M7, the platform's layer adjustments), ran
``estimate_parasitics -global_routing`` and wrote a SPEF a corner. The arrivals were read
in one session a corner (SS, then FF), since an arrival property takes the worst of all
loaded corners. Slack and buffer counts come from the session that routed. In a work
area that holds 4_cts.odb and 4_cts.sdc, with the flow's make line (flow/flow.mk)::

  $(ORFS) run RUN_SCRIPT=$PWD/flow/scripts/cts_measure.tcl ENIF_STEP=route
  $(ORFS) run RUN_SCRIPT=$PWD/flow/scripts/cts_measure.tcl ENIF_STEP=arrivals CORNERS=slow
  $(ORFS) run RUN_SCRIPT=$PWD/flow/scripts/cts_measure.tcl ENIF_STEP=arrivals CORNERS=fast

Each attempt took 3 to 10 minutes for do-cts and about 2 more to measure.

The same measurement on flow-16's own 4_cts.odb gives 403.8 ps latest, 374.5 ps mean and
53.8 ps skew at SS. The routed and extracted database gave 370.1, 338.1 and 66.9 ps
(scripts/measure.py), so at this stage the figure reads about 34 ps high on insertion and
about 13 ps low on skew. The figures below are all at the clock-tree stage.

Cause
-----

The tree builder puts each clock gate with the cells that have an insertion delay, so the
nine gates get a tree of their own on clk and the registers a second one behind a fork
buffer (clkbuf_regs_0_clk)::

  [INFO CTS-0011]  Clock net "clk" for macros has 9 sinks.
  [INFO CTS-0011]  Clock net "clk_regs" for registers has 4049 sinks.
  [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 168.0 um.
  [INFO CTS-0101]  Average sink wire length 283.55 um
  [INFO CTS-0033] Balancing latency for clock clk
  [INFO CTS-0036]  inserted 9 delay buffers

The gates' tree is rooted at the centre of the gates, at (118, 63) um, while the clock's
first buffer stands at (52, 17) um and six of the nine gates at x = 36 um. Their clock
therefore runs 66 um east and 80 um back west, and the nine clock pins saw 143 to 230 ps.
With the subtree below each gate the gated branches came out deeper than the register
tree, and the latency balancer then put three delay buffers (delaybuf_6, 7 and 8) ahead of
the fork buffer to match them. On flow-16's routed database (SS, extracted)::

  register tree  port 21.2, wire9206 43.4, delaybuf_6 79.8, delaybuf_7 104.1, delaybuf_8 125.9,
                 clkbuf_regs_0 146.8, clkbuf_0_clk_regs 171.8 ... leaf 369.1 ps
  west gate      wire9206 43.4, clkbuf_0_clk (118, 63) 95.4, clkbuf_1_0__f_clk (116, 33) 125.3,
                 delaybuf_2 171.5, delaybuf_1 201.3, stage_f gate 0 (36, 42) 239.9 ... 347.0 ps

So about 90 ps of every register's insertion delay was spent ahead of the register tree,
in buffers that only wait for the gates. Removing the delay buffers alone (flow-13)
left the gated registers 14 to 75 ps late, because the gates' feed stayed as it was.

Attempts
--------

- cts-01: after the tree is built, the delay buffers ahead of the fork buffer are removed,
  the gates leave the gates' tree (whose buffers are then deleted), and each group of gates
  within 60 um gets a feed buffer at its centre, driven from the trunk net. The gates were
  then early, and the existing balancing padded them with 1 to 3 delay buffers each. The
  register tree gained only 31 ps, because the trunk net now also ran to the three feeds,
  east and west, and took 74 ps to reach the fork buffer.
- cts-02: ``clock_tree_synthesis -no_insertion_delay`` (in CTS_ARGS), which builds one tree
  with the gates as sinks and inserts no delay buffers. Gates that came out late were moved
  up the register tree one buffer at a time. Insertion fell to 343.3 ps, but the gated
  means spread from 275 to 306 ps against an ungated mean of 315 ps, and skew reached
  73.8 ps, which the 13 ps seen from this stage to the routed database would take past 80.
- cts-03: cts-01 with the fork buffer also removed (it stood next to the register tree root
  and cost 29 ps) and the feeds on a gate trunk buffer of their own, so that the register
  root net stays short. The register tree came out 94 ps earlier than flow-16's, but the
  extra stage and the long gate trunk net (58 ps) made every gate 10 to 57 ps late, and
  skew was 85.2 ps.
- cts-04: the fork and delay buffers removed as in cts-03, with one feed buffer per group of
  gates within 80 um (west and east), each on the trunk net and placed halfway between the
  trunk driver and its gates. Every gate then needed 0 to 2 delay buffers, and all gated
  means fell within 15 ps of the ungated mean.
- cts-05: cts-04 with each gate swapped to an SLVT ICGx4 before the tree is built, since
  stage_t gate 0 (ICGx1) took 58 to 66 ps. The gates were already early, so this only
  rebuilt the subtrees. Skew rose to 68.3 ps and latency did not fall. It would also put a
  cell other than the RTL's ICGx1 into the netlist. Dropped.
- cts-06: ``make cts``'s hook scripts as committed at 8f82b98 (cts-04's), run again. It gave
  the same tree and the same figures to the tenth of a picosecond.

Results
-------

Slow corner (SS) and fast corner (FF), clock-tree stage, global-route parasitics. Port
spread is the largest distance from the mean of the 1,057 registers on clk port paths
(sign-off's limit is 58.8 ps). Setup is the worst slack of the clk group; the group of
set_max_delay paths holds scan_en paths that only the flow mode times.

=========  ======  ======  ======  ======  ======  ======  ======  ======  =====  =====
run        SS      SS      SS      FF      FF      port    hold    hold    setup  delay
           latest  mean    skew    latest  skew    SS      bufs    WNS     clk    bufs
=========  ======  ======  ======  ======  ======  ======  ======  ======  =====  =====
flow-16    403.8   374.5   53.8    273.4   49.9    28.7    3571    -2.0    -27.9  11
cts-01     376.5   340.8   62.5    254.9   57.5    32.4    3574    -5.9    -38.8  19
cts-02     343.3   309.0   73.8    223.0   68.8    34.9    3471    -3.5    -21.4  3
cts-03     350.6   288.4   85.2    234.2   66.1    45.6    3456    -17.0   -32.5  0
cts-04     321.4   290.4   59.8    214.5   52.8    30.3    3010    -1.7    -33.0  9
cts-05     325.6   289.2   68.3    219.0   52.3    31.6    3123    -5.6    -31.7  15
=========  ======  ======  ======  ======  ======  ======  ======  ======  =====  =====

All times in ps. The FF means were 242.8 ps (flow-16) and 186.9 ps (cts-04). The flow
now builds cts-04's tree. Its own log lines::

  [INFO FLW-0055] Removed 3 delay buffers and clkbuf_regs_0_clk ahead of the register tree
  [INFO FLW-0056] clock_gate_feed_0 drives 6 clock gates
  [INFO FLW-0056] clock_gate_feed_1 drives 3 clock gates
  [INFO FLW-0053] stage_f.g_gate\[1\].lane_gate.gate: registers -12.4 ps from the ungated mean

We also ran the flow's global route step (do-5_1_grt, 4 threads, 9.5 minutes, 345 s of it
in pin access) on cts-06. It gave no overflow, and its repair left setup at +1.1 ps on the
same endpoint and added 248 hold buffers. flow-16's own global route had ended at +0.1 ps
with 276 hold buffers::

  [INFO RSZ-0094] Found 207 endpoints with setup violations.
      final |       4 |      25 |        4 |      0 |     0 |    +0.0% |    1.109 |        0.0 |        0.0 |      0 | stage_f.g_register\[0\].lane_fields\[188\]$_DFF_P_/D
  [INFO RSZ-0032] Inserted 248 hold buffers.

If the 34 ps seen on flow-16 holds, cts-04 would route at about 288 ps latest and 254 ps
mean. Its latest register is now ungated, and the register tree sets the figure: about
105 ps from the pin to the output of the register tree's root buffer, then 170 to 215 ps
over six more buffer levels.

What failed or was not checked
------------------------------

- No attempt was routed in detail or extracted. The routed insertion, skew, hold and setup
  of cts-04 rest on the next full run.
- Skew rose from 53.8 to 59.8 ps. With the 13 ps that flow-16 gained from this stage to
  the routed database, about 73 ps is to be expected against the limit of 80. The earliest
  registers are in stage_f gate 1, whose own subtree spreads over 53 ps (its 133 flops
  cover 75 x 103 um). More and smaller gates for those lanes would narrow it, which is an
  RTL change and was not tried.
- Setup of the clk group is 5 ps worse at this stage (-33.0 against -27.9 ps). Read back
  from the SPEF, the worst endpoint is the same in both
  (stage_f.g_register[0].lane_fields[188], launched from an ungated leaf and captured
  behind stage_f gate 0). Repair at global route cleared it in cts-06, as above.
- The gate balancing in cts_post.tcl runs on placement parasitics with the clock wire
  estimated as M5. In cts-03 it read the gates 10 to 57 ps late, where the global-route
  figures gave 5 to 50 ps, up to 19 ps apart for one gate.
- Clock-pin slew was read at SS and FF only (71.0 and 55.7 ps for flow-16 and cts-04 alike).
  The sign-off's 60 ps limit is at the typical corner, which the flow does not load.
- A wider or higher trunk on M5 to M7 was not tried: global-route parasitics take no
  account of the wire's width, so the clock-tree stage cannot judge it.
- The clk-group setup slack from the global-route session is 20 ps worse than the same
  path read back from the written SPEF (-33.0 against -13.2 ps for cts-04). Clock arrivals
  agree within 1 ps between the two.

Routed result
-------------

flow-20 carries cts-04's tree (commit 8f82b98) through route, the ECO stage and the
sign-off. measure.py on its SPEF gives the latest clk register at 290.5 ps at SS (mean
255.5 ps, earliest 234.4 ps) and 56.1 ps of skew, and the sign-off reads 53.7 ps of skew
and 28.8 ps of port skew. The estimate above was about 288 ps. The sign-off also finds one
clock pin over its 60 ps limit at TT, 85.9 ps at stage_output.tex_trilinear, below the
output stage's clock gate (runs/flow-18.rst), which the clock-tree stage did not read.
