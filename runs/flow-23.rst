flow-23: first full run on the outline of release 1.2
=====================================================

``make cts``, ``make route`` and ``make signoff`` at 990233c, on 8 flow threads, with the
outline that 52% gives for release 1.1's cell area: core 186.192 x 116.37 um (3,448 sites
by 431 rows), die 190.512 x 120.69 um (22,993 um2). Everything else was release 1.1's flow,
the power grid included. Two other runs shared the machine during detailed route, so its
time is not comparable with flow-22's.

Judged at placement and global route
------------------------------------

The floorplan check passed on 3_place.odb (21 of 21, utilization 49.4% before the tree,
scheduler area 21.7% dense). The clock-tree stage read 36.3 ps at TT as the worst estimated
clock pin (limit 45). Global route had no overflow::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              299731        129973           43.36%             0 /  0 /  0
  M3              401660        173758           43.26%             0 /  0 /  0
  M6              375215        120900           32.22%             0 /  0 /  0
  Total          2172735        584291           26.89%             0 /  0 /  0

The congestion map (global route rerun on 4_cts.odb, GUI heat map) is hottest over the banks,
whose obstructions take M1 to M4, and in the two middle channels. The south band stays
under 90% in every 10 um bin. Setup after the global-route repair was +4.2 ps in the flow's
constraints, and hold needed 755 cells at the tree stage and 49 more at global route.

Sign-off
--------

::

  SIGNOFF FAIL enif_tc (not signed off): 27 passed; failed: slack, clocks, record

- slack: setup/func/SS -13.2 ps, request_input.skid_valid to
  stage_f.g_register[1].lane_fields[190], 2 endpoints. The ECO stage started from -12.0 ps on
  the extraction of the routed database and repaired to +9.8 ps in its own estimate, which
  the route of the 41 touched nets did not keep. Global route had read +4.2 ps, so about
  16 ps were lost between the global-route estimate and the extraction.
- clocks: slew/func/TT 72.1 ps at stage_output.x_texel[10]/CLK (limit 60). The register
  sits 40.8 um from its leaf buffer. The clock stage moves a leaf buffer to the centre of its
  registers, and this centre fell on a bank, so legalization later put the buffer in a
  channel about 10 um away. The far-register test (35 um) ran before that legalization and
  measured 30-odd um from the unlegalized place.
- record: the figures of the new outline differ from runs/signoff.csv, as expected.

IR drop passed at 0.590% (4.13 mV) against the new 0.6% limit. The worst VDD node is the
leaf buffer clock_bank_4 at (116.6, 34.8), on the M1 rail at the south-west corner of a
channel. Its current reaches an M5 strap only along the thin M1 and M2 rails. A second
problem showed on reading the grid: the 10.8 um M7 pitch from a 2.7 um offset leaves
17 strap pairs on the narrower core, and the east 9.7 um of the block had no M7 pin.

Own checks: utilization 52.21% (5,446 um2 of cells), within the narrowed 0.5 point window.
Skew 77.7 ps and latest register 303.7 ps by scripts/measure.py, 68.6 ps by the sign-off.
818 hold cells in 83.5 um2. The floorplan check passed, 21 of 21.

============================  ==================  ==================
figure                        flow-23             flow-22
============================  ==================  ==================
setup slack, func, SS         -13.2 ps            +16.0 ps
hold slack, func, FF          +4.5 ps             +4.1 ps
clock-pin slew at TT          72.1 ps             35.6 ps
skew, sign-off                68.6 ps             50.9 ps
IR drop                       0.590%              0.58%
power on the workload         63.26 mW            63.13 mW
standard-cell area            5,316.7 um2         5,299.8 um2
utilization (measure.py)      52.21%              50.1%
hold cells                    818, 83.5 um2       694, 70.8 um2
wire length                   339,427 um          337,659 um
router violations, DRC        0, 0                0, 0
============================  ==================  ==================

Power and IR drop are estimates, since they rest on the 4 mW taken for each bank.

The narrowed utilization check on release 1.1
----------------------------------------------

The tolerance of scripts/measure.py and of the routed floorplan check is now 0.5 points.
Release 1.1 was rebuilt with ``make gds`` from a clean checkout of 8d4d860 on 4 flow
threads, and its 6_final.odb came out byte-identical to flow-22's (SHA-1 44110cf9). Both
checks fail on it::

  FIGURE utilization_pct 50.1 FAIL (target 52 +- 0.5, 5430 um2 of cells over 22071 - 11236 um2)
  FAIL utilization: 50.12% = 5430 um2 of cells / (22071 - 11236) um2, target 52 +- 0.5 after routing

The sign-off's faults check repeats this on every run. The fault outline_release_1_1 sets
release 1.1's core and die on a copy of the final database, and measure.py then reads
50.3% and fails.

What followed
-------------

Every cause went into one run, flow-25:

- The M7 straps are centred on the core, as many pairs as the width holds (18, 0.672 um
  from each edge), so the east end keeps its pins.
- M5 straps at 2.7 um instead of 5.4 um halve the distance from any cell to an M5 strap.
  Rebuilding the grid on flow-23's placement with each change in turn and reading
  analyze_power_grid at a uniform activity (a relative comparison only), the worst drop
  fell by about half with M5 at 2.7 um, and by 3% with M7 at 5.4 um.
- The clock stage legalizes the moved leaf buffers before the far-register test.
- Setup is repaired 15 ps above the clock after the tree and at global route
  (SETUP_SLACK_MARGIN), to cover the estimate-to-extraction loss.
- The design review of the new outline found that the scheduler area could fill to 45.3%
  once the stripes moved against the tap columns. The stripes are now blocked beside a tap
  in its row as well.

Two side runs came first. flow-24a (M5 at 2.7 um alone, 3 threads) and flow-24 (the grid,
stripe and column changes) both routed globally without overflow. Both were stopped in
detailed route, flow-24a when the review's findings came in and flow-24 when the clock and
setup causes were found. On flow-24's tree three registers were still 42 to 47 um from
their leaf buffers. Neither was used further.
