===========================
Enif-TC integration notes
===========================

Enif-TC is the texel cache between the texture address unit and the filter of one
shader core, and the GPU carries 80 instances. It abuts the address unit on its west
edge and the filter on its east edge. Line requests and fills go to the shader
core's L1.5 port on the south edge, and the register ring passes along the north
edge. The ports and their cycle rules are in doc/interface.rst, and the floorplan and
budgets in doc/plan.rst.


Clocks
======

============  ==========  ==================================================
clock         frequency   notes
============  ==========  ==================================================
clk           950 MHz     850 MHz grade as well; pin at the southwest corner
ring_clk      200 MHz     asynchronous to clk, enters on the north edge
============  ==========  ==================================================

The block ships at two grades, 950 MHz (1052 ps) and 850 MHz (1176 ps), with one layout
per revision that is signed off at both. The top level uses the grade's hand-off SDC and
Liberty and the same GDS, LEF and netlist. The block has no divided or generated clocks.
The address unit and the filter clock their side of the request and texel ports at
350 ps at SS, and the block's registers are clocked at a mean of 350 +- 10 ps there too,
with 80 ps of skew at most. In flow-28, the run of revision A that this release ships, the
mean clk arrival is 351.0 ps at SS, 265.8 ps at TT and 218.2 ps at FF, and the sign-off's
skew is 68.7 ps. The hand-off SDC gives the measured mean per corner, and the port budgets
below count from it, so the top level times its neighbours against those figures. The
banks clock about 10 ps ahead of the mean register at FF on purpose, because their inputs
hold for 50 ps. In shift mode both clocks run at 100 MHz.


Resets
======

rst_n and ring_rst_n are active low and asserted asynchronously. Each is synchronized
inside the block and releases two edges after the pin rises, so the top level needs
no reset synchronizer of its own for them. Inside the block the raw pins reach only
the reset synchronizers, whose clear also forces the handshake outputs low. Either may be
asserted alone, and the block stays consistent. At power-on, ring_rst_n must be asserted
before rst_n is released, because the core would otherwise load a set from ring registers
that were never reset. After a core reset the block fetches its mode set from the ring,
slot by slot, and req_ready rises only when the set has arrived, about 0.465 us after the
reset ends (about 395 core cycles at 850 MHz and 442 at 950 MHz). A core reset drops the
pixels in flight without a response, so the address unit must not wait for those
responses. The simplest way is for the address unit and the filter to share rst_n with
the block.

The L1.5 port must share rst_n with the block, because it has to discard responses
to requests made before a core reset (see below).


Port budgets
============

The budgets are the outside part of the cycle, counted from the mean clock arrival at
the block's port registers. They are the same absolute times at both grades, so at
950 MHz the block keeps 124 ps less inside (432 ps on mem\_*, 552 ps on the request and
texel ports).

===========================  ==============  ===========  =======  ==========
interface                    ports           outside      driver   load
===========================  ==============  ===========  =======  ==========
request                      req\_*          470 ps       BUFx4    4 fF
texel                        tex\_*          470 ps       BUFx4    4 fF
line request and fill        mem\_*          590 ps       BUFx4    10 fF
ring input                   ring_in\_*      2.0 ns       BUFx4    4 fF
ring output                  ring_out\_*     2.0 ns       BUFx4    4 fF
===========================  ==============  ===========  =======  ==========

The minimum delay on all ports is 0, so an input register needs its port buffer and
in most cases one delay cell (HB4xp67) ahead of its D pin to meet hold at FF. A
neighbour that guarantees a minimum delay of about 40 ps would save most of them. Each input is
registered behind buffers and each output comes from a flop, with two exceptions that
the neighbours should know.

- mem_req_ready is not registered. It feeds the line-request advance logic in the
  same cycle, so the L1.5 port may drive it from logic, within its 590 ps at either
  grade.
- req_ready, tex_valid, mem_req_valid and ring_out_valid pass one AND gate with the
  synchronized reset after their flop.

The slack left inside the block on each interface in flow-28, with each grade's
constraints on the routed netlist and its SPEF (``make handoff``, revision A), is as
follows. The worst is mem_req_ready into the advance logic, which keeps 22.4 ps at 950 MHz.
A delay cell sits on most input paths for hold, which the setup figures of the inputs pay
for. Hold does not depend on the grade.

===========================  ===============  ===============  ===============
interface                    setup at SS,     setup at SS,     hold at FF
                             950 MHz          850 MHz
===========================  ===============  ===============  ===============
request inputs               +242.4 ps        +366.4 ps        +31.4 ps
texel outputs                +123.4 ps        +247.4 ps        +39.9 ps
line request and fill in     +22.4 ps         +146.4 ps        +7.9 ps
line request out             +114.7 ps        +238.7 ps        +73.7 ps
ring inputs                  +2758.5 ps       +2758.5 ps       +29.6 ps
ring outputs                 +2699.8 ps       +2699.8 ps       +45.8 ps
===========================  ===============  ===============  ===============

Revision B's figures are within 6 ps of these (``make handoff`` prints both).


L1.5 port
=========

The L1.5 port takes 40-bit line numbers of 256-byte lines over mem_req_valid and
mem_req_ready, and returns each line as eight 256-bit beats on mem_fill_valid and
mem_fill_data, one texel row per beat. It must keep these rules.

- Beats of a line come in row order (0 to 7), lines in request order, and two lines
  never interleave. Gaps are allowed anywhere. There is no ready on fills.
- Every response to a request accepted before a core reset is discarded.
- mem_req_ready is held low during a core reset, and afterwards until no beat of a
  request from before the reset can still arrive.

A stray beat (no request outstanding) is ignored and counted, so a count above 0 in
STRAY_FILL_COUNT points at a port that broke these rules.


Address unit rules
==================

The address unit and the driver software must keep two rules that the block cannot
check.

- Each texture's mip chain lies inside one aligned block of 2^19 lines (128 MB),
  because the half select reads line_base[39:19]. A chain placed across a boundary
  still returns correct texels, but its trilinear pixels replay and run at half
  rate.
- A slot may be bound to a new line base, or the texels at its line base changed,
  only after an INVALIDATE written after the last pixel of the old binding has been
  answered, and once STATUS[0] reads 0. The tags hold slot and level but not the line
  base.


Register ring
=============

Each Enif-TC is one node of the ring, with two register stages. A frame's hop count
(8 bits) selects the node, so a frame with count h is performed by the (h + 1)-th
node after the sender, and a chain can hold up to 256 nodes. Every node adds two ring
cycles. Replies pass the later nodes unchanged, and frames keep their order.

- The ring master sends the data word in the ring cycle right after its header.
- After a ring reset all mode registers are 0 (a 1x1 texture), so software writes the
  modes again, and writes INVALIDATE again if one was in flight.
- The node's ring_out ports drive the next node's ring_in ports directly. The 2.0 ns
  budgets at each end leave about 1 ns for the wire between neighbours at 200 MHz.

The register map is in doc/interface.rst.


Pins
====

The die is 190.512 x 120.69 um around a 186.192 x 116.37 um core. Release 2.0.1 keeps
release 1.2's outline, macros, pins and M7 straps, which scripts/check_footprint.py holds
against a record of release 1.2's database, so the abstract's pins and pitch are release
1.2's. The GDS and the netlist are new. Pins sit on
the die edge, each interface on its own edge and in bus order.

=========  ====================================  ======  =======
edge       interface                             pins    layer
=========  ====================================  ======  =======
west       request, lane 0 below lane 1          205     M4
east       texel                                 292     M4, M6
south      line request and fill                 299     M5
north      scan and ring, first 17 um            103     M5
southwest  clk and rst_n, within 3 um of corner  2       M5
=========  ====================================  ======  =======

Each group is spread evenly along its span, so every pin keeps its edge and its order
from release 1.1 and moves along the edge by under 1% of the span. The west and east
groups span the core's height, the south group runs from 6 um east of the core's west
edge to its east edge, and the north groups take the first 17 um of the north edge, as
before. The positions of the final database are in the LEF abstract of each revision.


Scan
====

There are 16 chains, 15 on clk and one on ring_clk, with scan_en, scan_in[15:0] and
scan_out[15:0] at the west end of the north edge. Chain 15 is the ring_clk chain.
In revision A the clk chains hold 369 or 370 flops and the ring_clk chain 364, so a
load takes 370 shift cycles. Revision B adds its flop to chain 6, which then holds 370
as well, so its loads also take 370 cycles. Shift runs both clocks at 100 MHz with
scan_en high, and no chain crosses between the clocks. Synchronizers are not on the
chains. The scan flops are swapped in after floorplan and stitched by location after
global placement, and each chain is ordered again once the clock tree is built, so the
RTL netlist ties scan_out low and the chains exist only in the layout database. The
order of every chain is written to scan_chains.txt beside the routed database.


Power
=====

VDD and VSS are brought out as M7 straps over the whole block, 0.544 um wide, in 18 pairs
10.8 um apart and centred on the core (0.672 um from each core edge), to be fed from above
by the shader core's grid. The straps are release 1.2's, at the places its LEF abstract gives. Static IR
drop is limited to 2% of the supply on each rail, and the drop of the GPU grid down to the
block's M7 pins adds to the block's own. The block's share is 0.6% and the top level's
1.4%. The sign-off holds the block to its 0.6%, measured from the M7 pins with 4 mW taken
for each of the eight SRAMs at 850 MHz and 4.47 mW at 950 MHz. flow-28 drops 0.39%
(2.7 mV) at 70.6 mW on the workload run at 950 MHz and 0.35% at 63.3 mW at 850 MHz,
estimates that rest on the power taken for each bank.


Revisions
=========

Both revisions ship, and they differ in one rule. In revision B a trilinear pixel whose
two level-requests read the same texels (the level clamped at the coarsest mip) takes
one bank read for both lanes instead of a replay, so req_ready no longer drops for it,
its response comes 1 to 3 cycles earlier, and a saturated stream of N such pixels ends
N cycles sooner. REPLAY_COUNT does not count such a pixel, and HIT_COUNT counts both of
its lanes. Every other cycle rule is revision A's, and doc/interface.rst marks each
difference by revision. The address unit needs no change for either revision.

Revision B is an ECO on revision A's routed database (flow/revb.mk): it adds one flop,
stage_t.t_replay, on the clock leaf and scan chain of stage_t.t_collide, and a compare of
the F registers' bank words and texel selects. The pins, LEF, macros, power grid and
clock tree are revision A's, so revision B drops into the same place. Its timing views are
written from its own database and differ from revision A's by a few picoseconds on the
ports. The size, timing and frozen figures of revision B are in runs/revb-eco.rst.


Hand-off
========

Each revision (A, and B after its ECO) is handed off with its GDS, LEF, netlist, SPEF,
SDC, one Liberty model per corner and its closure record. ``make handoff`` writes them
into build/handoff/a and build/handoff/b from the routed database in each revision's
results folder (REVA_RESULTS, which defaults to the flow's, and REVB_RESULTS). It never
rebuilds a database, and it fails with a plain message when revision B's does not exist.
Revision B keeps revision A's macros, pins, power grid and clock tree, so it drops into
the same place.

=====================  ========================  ============================================
view                   files                     how it is made
=====================  ========================  ============================================
GDS                    enif_tc.gds               copy of the flow's merged 6_final.gds
LEF                    enif_tc.lef               write_abstract_lef -bloat_occupied_layers
netlist                enif_tc.v                 write_verilog, physical-only cells left out
parasitics             enif_tc.spef              extract_parasitics, once, for every corner
timing model, 850 MHz  enif_tc_{SS,FF,TT}.lib    write_timing_model, one session a corner
timing model, 950 MHz  enif_tc_950_{SS,FF,TT}    the same from the 950 MHz SDC, in a session
                       .lib                      of its own for each corner
constraints, 850 MHz   enif_tc_{func,shift}_     scripts/handoff_sdc.tcl from the mode's SDC
                       {SS,FF,TT}.sdc
constraints, 950 MHz   enif_tc_950_{func,shift}  the same from constraints/enif_tc_950_*.sdc
                       _{SS,FF,TT}.sdc
=====================  ========================  ============================================

Parasitics are extracted as the sign-off extracts them, with the platform's via resistances
and its rule file. The kit gives one RC corner, so there is one SPEF, and the SS, FF and
TT timing is that one set of parasitics with each corner's cell libraries. Release 1.0
shipped three SPEF files, which were the same extraction written three times.

Each Liberty model is written in a session with only its corner's cell libraries, the
SPEF and one grade's func constraints loaded. The two grades' models differ only in their
library name, because write_timing_model gives arcs that do not depend on the period, but
each grade's routed interface slacks are computed in a session of their own. With several corners loaded, the fast view
would take the slow clock-to-output and hide hold misses at the top level. The constraints
for the model have no set_driving_cell, because write_timing_model counts the clock port's
driver into every arc. The model holds no derate and no clock uncertainty, so the top level
applies its own. Note the following about the models.

- Input setup and hold match the routed paths exactly.
- Each output has one clock-to-output table, taken from its late paths, so hold at the
  outputs is optimistic in the model (by 19 to 33 ps per interface at SS and 108 ps on
  tex_valid in the release run's handoff of revision A). Output hold must be judged on the
  netlist with SPEF and the hand-off SDC.
- The clock-to-output tables are 10 to 25 ps pessimistic at SS.
- The banks have only a typical view, and write_timing_model drops the 10% derate that the
  constraints give them, so paths through the banks are estimates at every corner.
- Shift mode has no model. It is timed on the netlist with the shift SDC.

The hand-off SDC stands alone. It is written for each mode and corner because the port
delays are numbers, which hold for one corner only. An input delay is its budget plus the
mean clock arrival at the registers, and an output delay its budget less that arrival. The
arrivals are measured on the routed database with its SPEF, clocks propagated, in the same
way as the sign-off measures them. The sign-off finds the same arrivals in both modes, so
both SDCs take the func figures.

======  ==============  ===================
corner  clk mean (ps)   ring_clk mean (ps)
======  ==============  ===================
SS      351.0           118.7
TT      265.8           89.7
FF      218.2           74.5
======  ==============  ===================

These figures are from ``make handoff`` on flow-28's database and hold at both grades.
Revision B's are within 0.4 ps of them. The project's own
constraints name a reference register instead, a register clocked near the mean. On
release 1.0's database the block's sign-off slacks on the ports came out 16.5 ps (SS) and
10.0 ps (FF) tighter on inputs and looser on outputs than under the hand-off SDC, and input
hold at FF was 5 to 10 ps tighter (design review H1). ``make handoff`` reads each SDC in a
fresh session on the netlist with SPEF, and fails on any warning while reading, on any
unconstrained endpoint in func mode, and on a port slack more than 25 ps off the project's
constraints.

Status
------

Both revisions' views of release 2.0.1 were built by its release run's ``make handoff``
(commit 9dd3b32), on databases byte for byte those of flow-28 (revision A) and revb-b9
(revision B), which ``signoff run`` signs off at both grades
(SIGNOFF PASS for enif_tc_950, enif_tc, enif_tc_revb_950 and enif_tc_revb). All 36 check
sessions passed (func, shift and model at SS, FF and TT, for each grade and revision). The
outline, the macros, the pins and the M7 straps are release 1.2's (scripts/check_footprint.py),
and both revisions write the same LEF abstract. The top level takes the new GDS, netlist,
SPEF and the timing views of the grade it runs at, and balances its neighbours against the
new clock arrivals above. The Liberty models and all timing figures rest on the typical-only SRAM
model and are estimates until that model is replaced.
