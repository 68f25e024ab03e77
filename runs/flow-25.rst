flow-25: the release 1.2 outline with every cause of flow-23 fixed
==================================================================

``make route`` and ``make signoff`` on a clean checkout of 92d6b42, build/ linked to an
empty folder, 8 flow threads. Against flow-23 it carries the re-derived grid (M5 straps at
2.7 um, 18 M7 pairs centred on the core), the scheduler stripes blocked beside taps, the
west column derived from the core width, the leaf buffers legalized before the
far-register test, and setup repaired 15 ps above the clock after the tree and at global
route. Another run shared the machine during detailed route.

Judged at the tree and global route
-----------------------------------

- Floorplan check on 3_place.odb: 21 of 21, scheduler area 55% blocked and 17.5% dense.
- Clock tree: 7 far-register leaf buffers (flow-23: 4). No register is now more than
  35 um from its clock driver, against three at 42 to 47 um on flow-24's tree. The worst
  estimated clock pin at TT is 40.1 ps (stage limit 45). Setup after repair +19.2 ps in
  the flow's constraints. 760 hold cells.
- Global route: no overflow, 27.65% usage (flow-23 26.89%), M5 at 14.6% with twice the
  straps. Setup +15.7 ps, 29 more hold cells.

Detailed route needed 30.5 minutes and ended with no violation (15,941 after the first
pass, 2,643 after the second, flow-23 14,871 and 2,121).

ECO stage
---------

::

  figure                         before after repair
  setup, slow (ps)                  2.4        9.0
  hold, fast (ps)                  -4.8        4.1
  slew pins, slow                    10          0
  cells added                                   18
  nets rerouted                                202

Global route's +15.7 ps in the flow's constraints came to +2.4 ps in the sign-off
constraints on the extraction, the same loss as in flow-23. The route of the touched nets
met DRT-1231 on tags.entry_key[2558], and the stage cleared the 167 nets within 2.5 um
and routed again, as it is written to.

Sign-off
--------

::

  SIGNOFF PASS enif_tc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every own check passed, the floorplan check (21 of 21) among them. The release's margins
were missed on two figures:

- setup/func/SS +8.85 ps (release goal +10), request_input.skid_valid to
  stage_f.g_register[1].lane_fields[190], the same path as in flow-23;
- hold/func/FF +3.22 ps (release goal +4), stage F to stage T lane_fields[19].

The ECO stage had repaired to its own 5 ps setup and 4 ps hold margins, and the route of its
202 nets then took 0.2 ps of setup and 0.9 ps of hold. Both ECO stages now repair to 13 ps
and 6 ps (0fbec4d), which leaves 3 and 2 ps for that route.

IR drop fell from 0.590% to 0.303% (2.12 mV). The worst nodes are still the bank clock
buffers at the south-west corners of the channels (clock_bank_6 for VDD at 2.05 mV,
clock_bank_4 for VSS at 2.12 mV), so the M5 pitch governs them as expected.

============================  ==================  ==================  ==================
figure                        flow-25             flow-23             flow-22
============================  ==================  ==================  ==================
setup slack, func, SS         +8.9 ps             -13.2 ps            +16.0 ps
hold slack, func, FF          +3.2 ps             +4.5 ps             +4.1 ps
clock-pin slew at TT          33.2 ps             72.1 ps             35.6 ps
skew, sign-off                61.0 ps             68.6 ps             50.9 ps
skew and latest, measure.py   72.7, 294.8 ps      77.7, 303.7 ps      66.6, 289.0 ps
IR drop                       0.303%              0.590%              0.58%
power on the workload         63.31 mW            63.26 mW            63.13 mW
standard-cell area            5,324.8 um2         5,316.7 um2         5,299.8 um2
utilization (measure.py)      52.29%              52.21%              50.1%
hold cells                    802, 81.9 um2       818, 83.5 um2       694, 70.8 um2
wire length                   343,571 um          339,427 um          337,659 um
router violations, DRC        0, 0                0, 0                0, 0
============================  ==================  ==================  ==================

Power and IR drop are estimates, since they rest on the 4 mW taken for each bank.

Revision B was not judged on this database. Its ECO had started when the margins were
read, and it was stopped.

flow-26: the ECO stage with the new margins
-------------------------------------------

``make signoff`` on flow-25's build with eco_repair.tcl and revb_eco.tcl of 0fbec4d, so
the ECO stage ran again on the same routed database. It met DRT-1231 on the same pin and
routed again, as before::

  figure                         before after repair
  setup, slow (ps)                  2.4       16.2
  hold, fast (ps)                  -4.8        6.0
  cells added                                   31
  cells resized                                  6
  nets rerouted                                247

  SIGNOFF PASS enif_tc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Setup is +17.6 ps at SS and hold +5.3 ps at FF, so the route of the touched nets took
1.4 ps of the stage's setup estimate and 0.7 ps of its hold, inside the 3 and 2 ps left
for it. The other figures are flow-25's within rounding: IR drop 0.303%, clock-pin slew
33.2 ps, sign-off skew 61.0 ps, power 63.31 mW, standard-cell area 5,326.2 um2,
utilization 52.3%, and 815 hold cells in 83.2 um2 (13 more than flow-25). The own checks
passed.

Against release 1.1 (flow-22, whose database the release 1.1 checkout rebuilt byte for
byte), the power rise of 0.18 mW is 0.14 mW of clock power and 0.04 mW of combinational
power. Sequential, macro and leakage power are unchanged within 0.01 mW (``signoff run
--only power`` on both databases). The new tree has seven far-register leaf buffers, and
the block 121 more hold cells and the ECO's setup repairs. We did not split the clock
power by buffer.
