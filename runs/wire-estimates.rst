rc-01: wire estimates against the extraction of flow-21
========================================================

The flow estimates wires from the platform's setRC.tcl until the ECO stage, which repairs on
the extraction with the sign-off's rules. The hold repair after the clock tree works on
placement estimates with HOLD_SLACK_MARGIN = 10 ps, and the endpoints behind its buffers keep
about 20 ps of hold slack on the extracted wires (runs/eco-stage.rst). We measured how far the
estimates are from the extraction on one database, flow-21's routed 5_2_pre_eco.odb and its
5_2_pre_eco.spef, both copied into the work folder, with flow/scripts/rc_compare.tcl. The run
wrote flow/scripts/set_rc.tcl and gives the hold margin for the clock tree.

Layer values
------------

The fit step walks every routed net's dbWire, adds up its segment length on each layer and
counts its vias, and reads the net's total resistance (the sum of its resistors) and total
capacitance (ground and coupling) from the SPEF. The sign-off's cut resistances come off the
resistance, and both figures are then fitted on the layer lengths by least squares through
the origin, over all 42,186 nets. As a cross-check, the "clean" columns give the median over
the nets of 10 um or more that have 90% of their length on one layer. M1 carries no routed
wire, so it is not fitted and keeps the platform's values.

=====  ===========  ===========  ===========  =====  ===========  ===========  =====  ==========  ===========
layer  length (um)  R platform   R fitted     ratio  C platform   C fitted     ratio  clean nets  clean R, C
=====  ===========  ===========  ===========  =====  ===========  ===========  =====  ==========  ===========
M2     62,946       46.2         30.7         0.66   0.185        0.182        0.99   46          29.9, 0.179
M3     103,571      36.3         32.2         0.89   0.154        0.167        1.09   431         31.4, 0.166
M4     77,124       20.3         18.3         0.90   0.189        0.203        1.07   302         18.8, 0.196
M5     32,692       19.3         19.0         0.99   0.172        0.163        0.95   163         19.3, 0.181
M6     76,763       11.9         11.9         1.01   0.176        0.182        1.03   360         12.3, 0.182
M7     3,800        12.5         12.5         1.00   0.147        0.171        1.16   8           12.8, 0.141
=====  ===========  ===========  ===========  =====  ===========  ===========  =====  ==========  ===========

Resistance is in ohm per um and capacitance in fF per um. The extractor gives each layer a
fixed resistance per length, so the fit predicts each net's resistance within 0.5% (median
over nets of 10 um and more). Capacitance depends on the neighbours, and the median error
there is 7.6%. The platform's M2 and M3 resistances are 50% and 13% above the extraction,
and its capacitances are within 10% except on M7, which carries 1% of the wire.

Net resistance is dominated by the cuts. Over the signal nets the extracted resistance is
44.9 ohm per routed um, while the wire alone, at the fitted layer values and the layer mix
of those nets, is 23.1. About half of a signal net's resistance is therefore in its vias. This
is the doubling that runs/eco-stage.rst saw on net7768, and the layer values do not cause it.

Single values
-------------

The placement estimate uses one value for signal nets and one for clock nets, on Steiner
length and without vias. For each class we fitted each net's extracted resistance, vias
included, and its capacitance on its routed length, least squares through the origin, which
weights the long nets that carry the wire delay.

=============  =============  ==========  ==========  ===========  ==========  =====================
class          routed length  R platform  R fitted    C platform   C fitted    R, C over class totals
=============  =============  ==========  ==========  ===========  ==========  =====================
signal         341,896 um     32.3        34.6        0.173        0.182       44.9, 0.180
clock          14,999 um      51.4        34.2        0.145        0.161       51.4, 0.165
=============  =============  ==========  ==========  ===========  ==========  =====================

The ratio of the class totals is set by the vias of the many short nets. It reproduces the
platform's clock resistance of 51.4 ohm per um, which the flow already replaces with M5
(cts_pre.tcl) because the trunk runs on M5 and M6.

Hold and clock arrival at FF
----------------------------

The time step reads the database with both corners, sources constraints/enif_tc_func.sdc
with the clock tree marked as built, propagates the clocks and sets OCV as
eco_repair.tcl does, and loads the parasitics before and after the constraints. It writes
the hold slack of every endpoint at the fast corner and the early clock arrival at every
register clock pin. The ways are:

- flow: setRC.tcl with the clock on M5, as the clock-tree stage estimates,
- fitted: the fitted layer values and both fitted single values,
- set_rc.tcl: the first draft of flow/scripts/set_rc.tcl (fitted layers and signal value,
  clock on M5), called project in the tool's table,
- extracted: the SPEF.

The table gives the estimate less the extraction. For hold it covers the 8,166 endpoints
whose extracted hold slack is below 40 ps (median 19.8 ps), and a positive figure means that
the estimate is optimistic. For the clock it covers all 5,930 register clock pins, and a
positive figure means that the estimate is late.

==========================  =====  ======  ======  =====  ======  =======
estimate less extraction    p5     median  p95     worst  setup   hold
(ps)                                                      WNS SS  WNS FF
==========================  =====  ======  ======  =====  ======  =======
hold, flow                  -5.0   -0.1    5.9     30.0   5.1     9.9
hold, fitted                -9.6   -0.1    10.7    38.4   -16.5   -9.1
hold, set_rc.tcl            -4.8   0.1     6.9     35.6   -12.0   8.2
clock arrival, flow         4.2    10.7    15.2    16.7
clock arrival, fitted       5.9    23.2    37.1    43.3
clock arrival, set_rc.tcl   3.3    7.8     12.2    14.2
extraction                                                12.1    3.7
==========================  =====  ======  ======  =====  ======  =======

Worst is the difference of largest size (for hold, the most optimistic endpoint). The
compare step printed::

  estimate less extraction  count       p5   median      p95   lowest  highest
  flow hold                  8166     -5.0     -0.1      5.9    -21.2     30.0
  flow clock arrival         5930      4.2     10.7     15.2     -1.4     16.7
  project hold               8166     -4.8      0.1      6.9    -18.6     35.6
  project clock arrival      5930      3.3      7.8     12.2     -4.8     14.2

The estimate that the clock tree stage uses is not biased at the hold endpoints (median
-0.1 ps). The fitted clock value of 34 ohm per um puts the clock arrivals 23 ps late and
doubles the spread at the hold endpoints, so set_rc.tcl keeps the clock nets on M5, now at the
fitted M5 values. The clock arrivals of the estimate run late in either case. The buffer delays
agree within 0.1 ps (median over the 660 clock buffers), and the lateness builds up in the
wires. At the output of the first repeater (wire9060) the estimate is already 7.1 ps late,
and some long trunk nets add 3 to 7 ps each, while the median clock net agrees. Because launch and capture share the trunk, most of
it cancels in the hold slack.

set_rc.tcl does not improve the hold agreement over the flow's own values (p95 6.9 ps against
5.9 ps). Its fitted signal values make the setup estimate 24 ps more pessimistic than the
extraction at SS (-12.0 ps against 12.1 ps), where the platform's values are 7 ps
pessimistic. Wired into the flow it would make the placement and clock-tree repairs work
harder on setup. The per-layer values serve the global-route estimates, which count vias.
That stage was not measured here.

The flow therefore takes set_rc.tcl with the fitted layer values and the clock on M5 at its
fitted values, and keeps the platform's single signal value (32.3 ohm and 0.173 fF per um).
Its placement estimate is then the flow row above, with clock wires about 5% lower in
capacitance. ORFS reads a project's wire values from LAYER_PARASITICS_FILE, not SET_RC_TCL:
a clock-tree run during cts-09 that set SET_RC_TCL instead estimated its clock wires at
the platform's 51 ohm per um, and its tree and hold count moved with it.

Hold margin at the clock tree
-----------------------------

We propose HOLD_SLACK_MARGIN = 7 ps. On the endpoints that matter (extracted hold slack below
40 ps) the placement estimate is optimistic by 6.9 ps at the 95th percentile with set_rc.tcl
and by 5.9 ps with the platform's values, and its median error is 0.1 ps or less. A repair
that leaves an endpoint at 7 ps on the estimate therefore leaves 95% of such endpoints at 0 ps
or more on the extraction of the same database. The ECO stage repairs the rest on the
extracted wires with its own 4 ps margin. With 7 ps, 406 of the 8,166 endpoints are more
optimistic than the margin (287 with the platform's values). Note that the change from 10 ps
saves 3 ps at an endpoint, which is less than one BUFx2_ASAP7_75t_R (11 to 15 ps at FF).
The wire estimate is not what leaves the median of about 20 ps. The rest of the surplus
arises between the clock-tree stage and the routed database or in the repair itself, and this
run does not measure it.

Commands
--------

From the repository, with 2 threads (set_rc.tcl's time step with 1)::

  make -C /opt/orfs/flow --no-print-directory run DESIGN_CONFIG=$PWD/flow/config.mk \
    WORK_HOME=/var/cache/enif_tc/wire_est/work NUM_CORES=2 RUN_SCRIPT=$PWD/flow/scripts/rc_compare.tcl \
    RUN_LOG_NAME_STEM=rc_fit ENIF_RC_STEP=fit ENIF_RC_WORK=/var/cache/enif_tc/wire_est
  # the same with ENIF_RC_STEP=time and ENIF_RC_WAY=extracted, flow, fitted and project
  # then ENIF_RC_STEP=compare ENIF_RC_WAYS="flow fitted project"

The fit step writes rc_fit.txt and rc_fit.tcl (the fitted values as set_layer_rc and
set_wire_rc lines), each time step writes hold_WAY.txt, clock_WAY.txt and worst_WAY.txt, and
the compare step writes rc_compare.txt, all in the work folder. The fit takes 12 s and each
time step about a minute. The compare step fails on a missing file or an unparsed line. It was
run once on a hold file with a line of three fields and stopped::

  [ERROR FLW-0090] rc_compare: .../bad/hold_extracted.txt: unparsed line 'stage_output.x 1.2 extra'

Not measured
------------

- All figures come from one database. The estimates are compared on the routed placement,
  after the hold buffers and the global-route repair, not on 4_cts.odb as the clock-tree
  repair saw it, so moves and detours between the two stages are not in them.
- The hold figures are at FF in func mode only. Shift mode, the slow corner's hold and the
  flow's own SDC (scan_en free), which the clock-tree repair reads, were not timed.
- The clock arrival is the early arrival, the lowest over both corners, taken as the fast
  corner's.
- Global-route estimates with the fitted layer values were not run, and no flow stage has run
  with set_rc.tcl. The buffer count that a 7 ps margin gives is not known.
- The clock value was not fitted on delay. Why the estimated port net and trunk are late by
  up to 7 ps per net was not traced further.
