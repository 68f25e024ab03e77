flow-21: revision A in the release run
======================================

``make signoff`` on a clean checkout of da5754f (the first release run), with build/ linked
to an empty folder, on 8 flow threads and 8 sign-off threads (the defaults). It built revision A from synthesis to
GDS, ran ``signoff run signoff/enif_tc.toml`` and the own checks, and went on to revision B
(revb-b2, runs/revb-eco.rst). The layout picture doc/images/enif_tc.png is this database
(``make image``).

Stage times
-----------

=====================  =========  =====================================================
stage                  minutes    notes
=====================  =========  =====================================================
synthesis              1.2        37,695 cells
floorplan              0.8
placement              4.4
clock tree             2.7        9 leaf buffers for far registers (FLW-0058)
clock-pin check, TT    0.2        worst 41.9 ps estimated at a bank clock, limit 45 ps
global route           3.2        no overflow
detailed route         28.1       16,044, 2,106, 1,502, 44, 11, 11, 0 violations
ECO stage              16         extraction apart, repair, route of touched nets
fill, final, GDS       2.0
=====================  =========  =====================================================

The clock tree is the one of the CTS test cts-07c. The release run, a clean checkout of
0a616d2 whose revision A inputs equal da5754f's, built the same 4_cts.odb, 5_2_pre_eco.odb,
5_2_route.odb, 6_final.odb and 6_final.v byte for byte (SHA-1), and its sign-off and own
checks gave the same figures.

Global route
------------

Final congestion report of 5_1_grt (no overflow on any layer)::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              311513        140205           45.01%             0 /  0 /  0
  M3              417444        171604           41.11%             0 /  0 /  0
  M4              322725        103777           32.16%             0 /  0 /  0
  M5              420226         57268           13.63%             0 /  0 /  0
  M6              382562        134161           35.07%             0 /  0 /  0
  M7              382738          6467            1.69%             0 /  0 /  0
  Total          2237208        613482           27.42%             0 /  0 /  0

ECO stage
---------

flow/scripts/eco_extract.tcl extracted 5_2_pre_eco.odb in a session of its own, and
flow/scripts/eco_repair.tcl repaired on that SPEF and routed the touched nets. Its table
(extracted parasitics for unchanged nets, estimates for the touched ones)::

  figure                         before after repair
  setup, slow (ps)                 12.1       12.1
  hold, fast (ps)                   3.7        4.4
  hold, slow (ps)                  17.4       17.4
  setup, fast (ps)                226.6      226.6
  setup TNS, slow (ps)              0.0        0.0
  slew pins, slow                     4          0
  cells added                                    9
  cells removed                                  0
  cells resized                                  2

repair_design inserted 8 buffers on 7 nets and resized 2 cells, repair_timing found no
setup violation, and hold repair inserted 1 buffer. detailed_route kept every other wire and
ended in six iterations (189, 85, 84, 6, 6 and 0 violations) without DRT-1231. The stage
counted 393 of 3,119 hold buffers as spare on the extracted wires; they stay (runs/eco-stage.rst).

Sign-off
--------

``signoff run signoff/enif_tc.toml -j 8`` in ``make signoff``::

  SIGNOFF PASS enif_tc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

It was run again with ``--record`` (``--out build/signoff_record_a``) on the same database to
write runs/signoff.csv: SIGNOFF PASS, 29 passed, record not applicable while recording.

==============================  =====================================
figure                          value
==============================  =====================================
setup slack, func, SS           +12.0 ps
hold slack, func, FF            +4.5 ps
clock-pin slew at TT            38.3 ps (limit 60)
skew, sign-off                  52.3 ps
port skew                       21.2 ps (limit 58.8)
IR drop                         0.51% (3.54 mV), estimate
power on the workload           63.3 mW, estimate
cells placed                    41,124
wire length                     356,940 um
router violations, DRC          0, 0
==============================  =====================================

Own checks (``make own-checks``): scan shift through 16 chains of 364 to 370 flops (1,296
shift steps), the four-state reset check on the RTL, utilization 51.6%, SLVT 7.4% of cells,
8 of 8 SRAM clock pins on clk, skew 47.5 ps and latest clk register 283.7 ps (earliest 236.2,
mean 257.1) at SS on 6_final.spef, all pass. The floorplan check is not in ``make
own-checks``; run by hand on this 6_final.odb it passed 21 of 21. The worst path of each
budgeted group is in doc/plan.rst (``make worst-paths``).
