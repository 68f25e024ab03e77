===================
Enif-TC texel cache
===================

Enif-TC is the texel cache of one shader core's texture unit. Every core clock it
takes two level-requests from the texture address unit, either one trilinear pixel
(the two mip levels of one sample) or two bilinear pixels, and returns the 2x2
footprint of each to the filter. That is eight RGBA8 texels per cycle at peak. The
GPU carries 80 instances, one per shader core.

The block runs at 850 MHz (1176 ps) in ASAP7 and is closed flat, with eight
256x128 single-port SRAM banks and its standard-cell logic. After netlist freeze it
takes one functional ECO, revision B, and both revisions ship. The ports,
registers and cycle rules are specified in doc/interface.rst, and the integration
rules for the GPU top level in doc/integration.rst.

The bank interleave by texel-coordinate parity follows "Advanced Texture Unit Design
for 3D Rendering System", section 3.1.4, and the tags built from texel coordinates
and level follow its section 3.3. Where that design keeps a table of per-level base
addresses (its section 3.4), our address unit sends each level's line base with the
request instead.


Normal operation
================

A level-request carries the signed coordinates (u, v) of the top-left texel of its
footprint, the mip level, a texture slot, the wrap modes for u and v, the line
number of line (0, 0) of that level, and a 16-bit filter sideband. The slot selects
a mode register that gives the texture's log2 width and height.

For each level-request the cache wraps u, u+1, v and v+1 into the level, finds the
lines that hold the four corners, probes their tags, reads the four texels from four
banks of one half, and puts them into corner order. Responses leave in acceptance
order, six cycles after acceptance when all lines hit and no replay is needed. The
filter takes each response as it comes, so the texel port has no ready.

A miss blocks the pipeline. The block sends one 40-bit line request per missing
line and writes the eight fill beats of each line as they come back, then continues
with the same pixel. Modes, invalidate and the hit, miss, replay and stray-fill
counters sit on a daisy-chained register ring in its own 200 MHz clock domain.


Organisation
============

Lines
-----

A line is 8x8 texels of 32 bits, 256 bytes, and a line number is a byte address
divided by 256. Texel (x, y) of a level lies in line (lx, ly) = (x >> 3, y >> 3),
and the lines of a level are stored row by row from its line base. The wrap and
line-number rules are given in doc/interface.rst. Mode fields saturate at 12, so a
level is at most 4096 texels wide and lx and ly fit in 9 bits.

Halves and sub-arrays
---------------------

The cache has two halves. Each half is split by line-coordinate parity into four
sub-arrays p = {ly[0], lx[0]}, and each sub-array is a direct-mapped tag array of
``TAG_SETS`` entries, 16 as planned. The set index is {ly[2:1], lx[2:1]}. Within a
half, lines whose lx and ly agree modulo 8 share one entry, so a half holds an
8x8-line window of texture space per slot and level.

The four lines that one footprint can touch have four different parities, so each
lane probes all of them in one cycle, one per sub-array. A tag holds
{valid, slot, level, lx[8:3], ly[8:3]}, 21 bits. The line base is not in the tag,
which is why a slot may be bound to a new line base only after an invalidate.

The half of a level-request is level[0] XOR the parity of line_base[39:19]. The
address unit keeps each texture's mip chain inside one aligned block of 2^19 lines
(128 MB, enough for a full 4096x4096 chain), so the second term is the same for
every level of a texture. The two levels of a trilinear pixel then always pick
different halves, two identical level-requests pick the same half, and different
textures spread over both halves. A chain that crosses the boundary still returns
correct texels but replays.

Capacity
--------

With 16 sets a half holds 4 x 16 = 64 lines and the cache 128 lines of 256 bytes,
which is 32 KB. Each half has four banks, one per texel parity (pu, pv) = (x[0],
y[0]), and bank index b = 2 pv + pu. A bank holds the 16 texels of its parity for
each of the 64 line slots, 1024 texels of 32 bits, so it is a 256x128 SRAM with four
texels per word.

Bank word mapping
-----------------

================  ==========================================
item              value
================  ==========================================
line slot         {ly[0], lx[0], set[3:0]}, 6 bits
bank word         {line slot, y[2:1]}, 8 bits
texel select      x[2:1], texel at bits [32 sel + 31 : 32 sel]
================  ==========================================

The four corners of a footprint have four different parities, so they come from four
different banks of one half. When u and u+1 wrap onto the same texel (a level one
texel wide, or clamp at an edge), both corners name the same bank and word and the
crossbar copies that texel. Texels of different value never meet on one bank.

Fill beat r of a line (0 to 7, in order) is texel row y = r. Its even texels go to
bank (0, r[0]) and its odd texels to bank (1, r[0]) of the line's half, as word
{line slot, r[2:1]} with texel x at select x[2:1]. A beat writes two banks.


Pipeline
========

The pipeline has seven stages. A pixel accepted at edge a leaves at cycle a + 6.

=====  ================  ==========================================================
stage  loaded at edge    work
=====  ================  ==========================================================
A      a                 input register, skid register behind the registered req_ready
F      a + 1             wrap, corners, line coordinates, sets, bank words, half
T      a + 2             tag probe of four lines per lane, hit and collision flags
I      a + 3             issue: bank words and texel selects into the SRAMs
R      a + 4             4:1 texel select registered beside each bank
X      a + 5             half swap and corner order, one register per lane
O      a + 6             output registers driving tex\_*
=====  ================  ==========================================================

The SRAMs are the registers at the end of I. A hit without replay must return within
8 cycles, so two cycles stay spare for timing fixes that add a stage. Stages R to O
never stall. The exact cycle rules are in doc/interface.rst.


Issue and replay
================

The scheduler at I issues each lane to its half. Lanes in different halves issue
together. When both lanes pick the same half, it issues lane 0, holds F and T for one
cycle, and issues lane 1 the next cycle. Each lane's texels are written into their
own X register, and O loads when the lane that completes the pixel reaches X, so a
replay costs one cycle and never splits a pixel.

A pixel accepted into the skid register while a replay holds the pipeline could wait
behind a second replay and return after 9 cycles. To avoid this, req_ready drops for
one cycle whenever a collision pixel enters T. A hit that is not itself replayed
then returns within 8 cycles. Collision pixels back to back return after 7 to 9
cycles.

Two bilinear pixels of the same texture and level pick the same half and always
replay, so their peak is four texels per cycle. A trilinear pixel keeps eight.

In revision B a trilinear pixel whose two lanes read the same bank words (its level
clamped at the coarsest mip) issues both lanes in one cycle and does not drop
req_ready. The rules are given under Revision B below.

The input register loads only at edges where req_ready was offered, so its flops see
nothing but the pins. F and T load together, when T is empty or its last lanes issue.
A pixel that cannot enter F moves from the input register into the skid register,
and F takes the skid register first.


Misses and fills
================

A miss blocks. The lane that misses is not issued, F and T hold, and the miss
controller sends one line request per missing line. T keeps an issued flag and a
requested flag per line for each lane, and they survive the miss. The rules below
keep two lanes that need lines of one set from evicting each other forever.

- A lane whose lines all hit is issued before any line request for the other lane
  goes out, and its X register keeps its texels for as long as the miss lasts.
- An issued lane is left out of later probes and misses.
- Lines of two lanes in different halves are fetched together. In one half, lane 0
  fetches first and reads its lines before lane 1's requests go out.
- Each missing line is requested once. A line is chosen and marked requested in one
  cycle, its line number is registered in the next, and it is presented from that
  register, which keeps the 40-bit adder out of the port path. The victim's valid bit
  is cleared when the request is presented, and the new tag is written with the
  line's last beat.
- The hit flags of a pixel held in T follow each victim clear and tag write at the
  edge it happens, which gives the same flags as probing the arrays again.

A fill beat is registered at the port and written into two banks of its line's half
at the next edge. In that cycle no lane of that half issues. We block the whole half
rather than the two written banks to keep the issue decision short.

This guard acts when a lane becomes all-hit through the other lane's fill of a shared
line while that lane's next line is still being written into the same half, so it
stays. Take a bilinear pair of one texture and level in one half. Lane 0 needs lines
(0, ly) and (1, ly). Lane 1 (u = 31 on a 32-texel level, repeat) needs (3, ly), which
is cached, and (0, ly). Lane 0 fetches both lines. When (0, ly) is written, lane 1
hits and issues alone while (1, ly) is still being filled into the same half, and
the guard holds it. The issue Murphi model, with footprints of one line, does not
reach this case.

Fills have no ready, so the L1.5 port may send a beat in any cycle. A beat belongs to
the oldest request that the port has taken, and a beat with no such request is
ignored and counted as a stray fill.

The line-request advance logic uses mem_req_ready straight from the pin. Registering
it would let a request be sent twice, and a second copy of line A would then fill the
slot meant for line B. Requests go out back to back while mem_req_ready stays high.


Ring and crossings
==================

The register ring is a daisy chain with two register stages per block. A frame is a
header word (kind, hop count, register address) marked by ring_in_first and a data
word in the next ring cycle. A node performs a read or write whose hop count is zero
and replies in place, decrements the count of any other read or write, and passes
replies unchanged. After a ring reset a node drops words until it sees a header, so a
frame cut by the reset is lost whole.

The mode registers live in the ring domain, and the core keeps a shadow copy. The
crossings are four-phase request and acknowledge handshakes with 2-flop synchronizers
on both sides and qualified data.

- The mode set crosses one slot at a time, slots 0 to 15 in order. The ring side
  holds only the slot number and its mode (12 bits) beside the request, which saves
  112 ring-domain flops against a 128-bit hold. A sequence starts after each ring
  reset, after a mode write, and while the core's modes_loaded reads 0 through its
  synchronizer. A write during a sequence marks the set dirty, and one more full
  sequence follows.
- The core stages each slot in a 128-bit register and acknowledges it at once. Slot
  15 of a set whose slots 0 to 15 were all staged in order since the last core reset
  raises update_pending instead. The core stops accepting, drains the pipeline,
  loads the shadow from the staging register and clears all tag valid bits, because
  lines cached under the old sizes are no longer addressed the same way. The
  acknowledge of slot 15 follows, so the core never uses a partial set.
- A slot takes six ring cycles, and the core loads the set about one ring cycle
  after slot 15 is requested. With the pipeline already empty it therefore loads a
  set 91 ring cycles (about 387 core cycles at 850 MHz) after its first request.
- An invalidate crosses the same way as one transfer. The core drains, clears all
  valid bits and acknowledges.
- The counters live in the core domain. A free-running handshake copies all four
  into a ring-domain snapshot. It completes every 6 ring cycles, and the ring loads
  each snapshot about 2.3 ring cycles after its capture. A counter read returns the
  snapshot, which is at most 9 ring cycles old, so it is exact once the core has been
  idle that long. A write to a counter register clears the core counter.
- STATUS shows a busy bit for the mode transfer and one for the invalidate. Each is
  set by the write (the mode bit also by a ring reset) and cleared when the core's
  acknowledge has come back. The mode bit is also set while modes_loaded reads 0
  through its synchronizer, so it stays set from a core reset until the set sent
  again has been applied. A sequence cut by a core reset ends with slot 15
  acknowledged and nothing applied, and without this term the bit would fall there
  (design review R21).

A ring reset withdraws the request, which also drops a staged slot 15, and the ring
side starts again at slot 0 with its reset values once the handshake is idle. Its
hold register is outside the ring reset and loads only while the request is low, so a
reset never changes a slot that the core may be loading. A core reset clears the
staged flag and the expected slot, but not the staging register. The rest of a
sequence cut by a core reset is acknowledged without an apply, and the ring sends
the whole set again because modes_loaded still reads 0. Until the set is applied,
req_ready stays low. The in-order rule keeps the core from applying a set that mixes
slots staged before a core reset with slots sent after it.

During a core reset each acknowledge (mode, invalidate and counter snapshot) keeps
following its synchronized request. One that is high stays high until the ring
withdraws the request, because the ring may already have taken it, and none rises.
Clearing it instead would let the core acknowledge the same request again after the
reset, and the ring would take that acknowledge for its next request. So one request
is never acknowledged twice, the ring never takes an acknowledge raised for an
earlier request, and the counter snapshot is never recaptured while the ring may be
loading it (design review R19, R20 and R22).

Every crossing is constrained with set_max_delay -ignore_clock_latency of one core
period and set_false_path -hold. The synchronizers sit behind enif_tc_sync and the
reset synchronizers behind enif_tc_reset_sync.


Resets
======

Each domain has its own active-low reset, asserted asynchronously. enif_tc_reset_sync
turns it into core_rst or ring_rst, two flops cleared by the raw reset and shifting
in 1, so the internal reset releases two edges after the pin. The logic uses
synchronous resets on these signals because ASAP7 scan flops have no asynchronous
reset.

The four handshake outputs (req_ready, tex_valid, mem_req_valid, ring_out_valid)
come from a flop through one AND gate with the synchronized reset. The raw reset
clears the synchronizer at once, so no transfer is taken in the cycle a reset
asserts. A reset of one domain alone returns that domain's side of each handshake
to idle, except the core's acknowledges to the ring (see Ring and crossings), and the
four-phase protocol then completes or restarts. What each reset does at the ports is
specified in doc/interface.rst.

Valid bits and control state take their reset value at each edge where the domain's
reset is high, and the O registers and mem_req_addr clear to 0. Data registers (the
input and skid registers, the F and T fields, tag keys, the fill register and X) and
the banks are not reset, because a cleared valid bit already hides them. The
synchronizers have no reset either, so they always show their source.


Scan and clock gates
====================

The F and T registers sit behind one enif_tc_clock_gate (ICGx1) per lane and stage,
so a hold drives four gate enables instead of about 700 mux selects. The input
register, the skid register, each lane's X register and O have their own gates,
enabled by req_ready, the skid load, the lane's issue and a complete pixel in X.
Every gate's test enable takes scan_en OR core_rst. A held stage therefore still
sees its synchronous reset and cannot keep a pixel from before the reset. At
power-on the gated stages are cleared like the other registers.

There are 16 scan chains, 15 in the clk domain and one in the ring_clk domain,
balanced within 10%. With a 128-bit mode hold the ring domain held 476 scan flops
against about 360 per clk chain (runs/flow-05). The slot-by-slot mode transfer brings
it to 364 against 369, so the chains balance without a chain that crosses between
the clocks, which would need a lockup latch and a timed path between two clocks that
are asynchronous in function. The shift mode runs both clocks at 100 MHz with
scan_en high. Synchronizers and reset synchronizers stay off the chains, and no
chain ends on a synchronizer. The RTL declares scan_en, scan_in and scan_out and
ties scan_out low. The chains are inserted after floorplan and global placement, and
the sign-off configuration lists them as inserted.

Each clk chain takes the flops of one strip from west to east, so its members are
fixed at global placement. Their order is set again once the clock tree is built
(flow/scripts/scan_reorder.tcl). A chain starts at the flop nearest its scan_in port,
stays on one clock leaf, nearest flop first, and then moves to the leaf whose mean
arrival is nearest, taking one clocked no later where two are equal. A link between
two flops of one leaf has no skew to cover, so it needs no hold cell. On release 1.0's
placement 5,102 of the 5,886 links stay within a leaf, against 1,919 in the order
by location (runs/scan-order.rst).


Timing budgets
==============

The slow corner is SS, 0.63 V, 100 C. The sign-off applies 5% derates early and late
on cells and nets, and 10% on the SRAM, which has only a typical view. The SRAM
setup (50 ps) therefore becomes 55 ps and its clock-to-data (218 ps) becomes 240 ps.
Every figure that uses these two numbers, or the SRAM's abstract size, is an
estimate on a typical-only model.

Issue loop
----------

The issue-or-replay decision runs from the registered half selects, hit flags and
replay state in T to the bank enables and words, the crossbar selects and the enables
of the F and T clock gates. It stays in one cycle, because splitting it would add
a bubble to each pixel. Its worst endpoint is an SRAM input.

=====================================================  ==========
item                                                   ps
=====================================================  ==========
period                                                 1176
setup uncertainty                                      -30
clock skew                                             -80
clock derate, 5% of 350 ps at launch and capture       -35
SRAM setup with the 10% derate (estimate)              -55
left for the path                                      976
after the 5% late data derate (976 / 1.05)             930
T register clock-to-Q, DFFHQNx1 at SS                  about -100
left for logic and wire                                about 830
=====================================================  ==========

The 830 ps carry roughly 12 gate levels and up to 200 um of wire. We close the loop
without moving a cycle.

- The hold is four clock-gate enables, not a mux select on each flop.
- T registers the collision flag (both lanes valid, same half) and one-hot copies of
  the half selects for each consumer group (bank group 0, bank group 1, crossbar,
  stage enables), so the decision is two or three gates deep in each copy.
- Both candidate words for each bank (lane 0 or lane 1) are registered at T, so I
  only selects.
- The scheduler is placed between the T registers and the bank channels, with its
  copies duplicated toward each consumer.

The enable of a clock gate is captured at the gate's own clock pin, which sits ahead
of the stage's leaf buffers. That path loses the delay of the gated subtree, so the
clock tree keeps those subtrees shallow.

The first full placement (runs/flow-05) met setup at the slow corner with +23.7 ps
of worst slack with ideal clocks. The worst issue-loop path, 12 cells from a T lane
field to the address pins of one bank, had +299.8 ps, and the loop into the
clock-gate enables +406.6 ps. The worst endpoint was the mem_req_ready path into the
advance logic. On the first routed block the sign-off finds +9.6 ps of setup slack
at the slow corner and +0.6 ps of hold slack at the fast one (runs/flow-12). Any
path through a bank rests on the typical-only SRAM model, so these are estimates.

Worst paths of the routed block
-------------------------------

``make worst-paths`` reports the worst path of each budgeted group at SS on the final
database with the sign-off's extracted parasitics, in the 950 MHz constraints by default.
The figures below are from flow-28, revision A of release 2.0.1, and from flow-27
(release 2.0), both at 950 MHz. flow-28's sign-off gives +17.9 ps of setup slack over all
paths at 950 MHz and +141.9 ps at 850 MHz, and every group gains exactly 124 ps at 850 MHz.

=====================================  ==========  ==========  ==================================
group                                  flow-28     flow-27     budget it is held to
=====================================  ==========  ==========  ==================================
issue loop to bank enables and words   +113.0 ps   +101.8 ps   logic and wire of the issue loop
issue loop to crossbar selects         +388.9 ps   +446.5 ps   logic and wire of the issue loop
issue loop to clock-gate enables       +131.6 ps   +50.6 ps    less the gated subtree's delay
bank read path                         +508.8 ps   +513.8 ps   after clock-to-data (estimate)
mem_req_ready into the advance logic   +22.4 ps    +17.2 ps    432 ps (950) or 556 ps inside
ring_clk to clk crossing               +239.2 ps   +295.7 ps   one core period (set_max_delay)
clk to ring_clk crossing               +838.8 ps   +831.3 ps   one core period (set_max_delay)
=====================================  ==========  ==========  ==================================

The block's worst setup path is none of these. In flow-28 it runs from the miss
controller's line choice into the next line address (+17.9 ps at 950 MHz), and the skid
register's valid flop through the wrap and corner logic of stage F into the F lane fields
follows at +18.3 ps. The ECO stage holds both above its 13 ps margin. The ring-to-core
crossing runs from the counter-clear mask into the counters.

In flow-28 the issue-loop paths all start at a T hit flag (tags.hit[1]). The bank enables
and words keep the least issue-loop margin, because the banks clock ahead of the registers
since release 1.1 (runs/cts-09.rst), which the bank enables and words pay for and the read
path gains. Each clock gate takes its clock ahead of its registers by the delay of its
gated subtree, which its enable pays for, and since flow-18 the gates are fed from the
trunk (runs/cts-insertion.rst). mem_req_ready is the tightest of the budgeted groups, as it
was in the first placement. The paths through a bank rest on the typical-only SRAM model
and are estimates.

Read path
---------

The read path starts at the SRAM clock pin. After uncertainty, skew, clock derate and
about 20 ps of flop setup, 1011 ps remain. Less the 240 ps clock-to-data, the 4:1
texel select and its few microns of wire get (1011 - 240) / 1.05 = 734 ps (estimate).
This path is short on purpose, because the read data of eight banks converge in the
channels.

Ports
-----

Port budgets count from the mean clock arrival at the port registers.

==============================  =========  =====================================
interface                       outside    inside, less 30 ps uncertainty
==============================  =========  =====================================
request inputs, texel outputs   470 ps     676 ps
line requests and fills         590 ps     556 ps
ring inputs and outputs         2000 ps    2970 ps (200 MHz)
==============================  =========  =====================================

Each input is registered with nothing but buffers before its flop, and each output
comes from a flop, so these budgets hold at all corners. The exceptions are the four
handshake outputs (one AND gate) and mem_req_ready, whose 556 ps carry the pin
buffers, the advance logic and the setup of the request registers. To keep that path
short, the counter increments are registered before they reach the counter adders,
and the 40-bit line number is registered before a request is presented.


Speed grade
===========

From release 2.0 the block ships at two grades, 850 MHz and 950 MHz, at the same SS corner
(0.63 V, 100 C). Each revision has one layout, which is closed at 950 MHz and signed off at
both clocks, each against its own constraints (constraints/enif_tc_func.sdc at 1.176 ns and
constraints/enif_tc_950_func.sdc at 1.052 ns). The footprint is release 1.2's: die, core,
macro places and orientations, pins and the power grid do not change, and
scripts/check_footprint.py compares every final database with a record of it
(flow/footprint_release_1_2.json).

Budgets at 950 MHz
------------------

The top level keeps its port budgets in absolute time, so all of the 124 ps that the shorter
period takes comes out of the block's side.

==============================  =========  =======================================
interface or path               outside    inside at 1.052 ns, less 30 ps uncertainty
==============================  =========  =======================================
request inputs, texel outputs   470 ps     552 ps
line requests and fills         590 ps     432 ps
ring inputs and outputs         2000 ps    2970 ps (200 MHz, unchanged)
clock-domain crossings          1052 ps    bound by set_max_delay
==============================  =========  =======================================

The issue loop has 1052 - 30 - 80 - 35 - 55 = 852 ps, 811 ps after the 5% late data derate and
about 711 ps for logic and wire after the T register's clock-to-Q. Each bank is taken at
4.47 mW, the 4 mW of the 850 MHz grade scaled by 1176 / 1052, for power and IR drop.

The fixed core also fixes the area. Utilization at 52% within half a point allows 52.5% of
21,667 - 11,236 um2, which is 5,476 um2 of standard cells by scripts/measure.py. Revision A
gets at most 5,470 um2, so that revision B's ECO still fits. Release 1.2 used 5,456 um2, so
the grade is closed with cells of the same footprint and not by upsizing or buffering.

Which paths and how
-------------------

Release 1.2 timed at 1.052 ns (runs/grade-950.rst) fails in three groups and nothing else: the
skid valid flop through stage F's wrap and corner logic (127 endpoints, -126.4 ps at global
route), mem_req_ready into the miss controller and the tag valid bits (239 endpoints, down to
-92.9 ps) and four clock-gate enables behind miss.request_valid (-62.5 ps). The fixes are:

- Threshold voltage, for all three groups. The failing paths run through RVT and LVT cells,
  and moving 647 of them one flavour faster took release 1.2's own global route to +16.5 ps
  without changing any cell's area. flow/scripts/vt_swap.tcl does this as a stage of its own,
  before each repair: after detailed placement, after the clock tree and in the ECO stage on
  the extracted wires. Every cell on a path below the margin (15 ps, 13 ps in the ECO stage)
  moves one step, RVT to LVT and LVT to SLVT, until no path is below it. Flops, clock gates,
  delay cells and clock nets keep their flavour, and SLVT stops at 25% of the cells, inside the
  35% limit. The share is printed at each stage.
- RTL, none. For mem_req_ready we tried forming each load enable from flops and letting ready
  select at the last gate, without moving a cycle. In a trial synthesis of the miss controller
  alone, ABC, which sees every input at time zero, derived the present term again from
  next_valid and ready rather than from the kept terms. In a small test Yosys also merged
  duplicated select flops (for the skid select's fanout), which only a kept cell would stop.
  Threshold voltage closes both groups on the unchanged netlist, so the RTL stays frozen and
  revision B's patch applies as it is.
- Placement and the clock tree, unchanged. They are release 1.2's scripts, and the clock-gate
  enables keep the subtree delay that the tree gives them.
- Synthesis keeps the 1.176 ns delay target. A delay target of 1.052 ns maps more paths for
  speed and costs area that the fixed core does not have, and the netlist at 1.176 ns closes
  at 1.052 ns with swaps alone.

The flow's own SDC gives scan_en nine core periods. It leaves scan_en free so that hold repair
sees the shift paths, and at 1.052 ns its fanout to every scan enable would otherwise be sized
for a functional clock that it never runs at. The sign-off times it at 100 MHz in shift mode.

Global route reads the block's worst paths 10 to 16 ps optimistic, from the wide resistive
nets after the skid select and from the clock root's non-default rule (runs/wire-estimates.rst,
rc-03). The ECO stage therefore swaps and repairs on the sign-off's extraction.

Closure
-------

flow-27 (runs/flow-27.rst) closed the grade on the release 1.2 netlist and footprint, and
flow-28 (runs/flow-28.rst), which the release ships, did the same with the mended crossings
and the insertion buffers. The share of SLVT and the area at each stage of flow-28 were:

================  ==========================  ===========  =================================
stage             cells swapped               SLVT share   standard cells (measure.py)
================  ==========================  ===========  =================================
placement         246, to +27.5 ps (ideal)    5.2%         5,156 um2
clock tree        119, to +35.9 ps            7.8%         5,446 um2
global route      none by the stage           7.8%         +16.5 ps, no overflow
ECO stage         57, from -26.0 to +18.0 ps  7.7%         5,459 um2 final (budget 5,470)
================  ==========================  ===========  =================================

The shares are those that the stage prints (cells other than taps and fillers). Revision B
adds 7 um2 (5,466 um2) under the 5,476 um2 cap. Swapping adds hold work: 911
hold cells in 93.0 um2. At 950 MHz the block draws 70.57 mW on the workload, and the same
layout draws 63.28 mW at 850 MHz. Of the 7.3 mW between the grades, 5.9 mW are the banks
(4.47 mW each instead of 4), 0.7 mW the clock, 0.5 mW the registers and 0.1 mW the logic.


Floorplan
=========

Utilization is read as standard-cell area (taps, ties, clock and repair buffers
included, fill and decap excluded) over the core area less the macros. It is
measured by our own script on the routed database. It is not the sign-off's
utilisation_pct, which counts the macros in both terms and would read about 73% on
the planned outline.

Outline
-------

The outline follows from the cell area at 52% and the 1.6:1 shape. The plan's first
estimate took 48,000 cells.

=============================================  =================
item                                           value
=============================================  =================
standard-cell area after routing (estimate)    7,400 um2
macros, 8 x 16.72 x 84 um                      11,236 um2
core less macros at 52%, 7,400 / 0.52          14,231 um2
core area                                      25,467 um2
core at 1.6:1, long side east-west             202 x 126 um
=============================================  =================

The flow sized the core from the synthesized netlist instead, with an allowance for
the scan flops, the clock tree and the repair buffers that placement and routing add.
That outline (core 187.92 x 117.45 um, die 192.24 x 121.77 um) was fixed at RTL freeze
and served releases 1.0 and 1.1 (see RTL freeze below).

Release 1.1 took 157 um2 of hold buffers out, and flow-22 routed 5,430 um2 of cells in
that core, 50.1%. The outline of release 1.2 is derived again from that cell area. A
row is 0.27 um and a site 0.054 um, so the height is a whole number of rows and the
width a whole number of sites.

=================================================  ==============================
item                                               value
=================================================  ==============================
standard-cell area of flow-22 (measure.py)         5,430 um2
core less macros at 52%, 5,430 / 0.52              10,442 um2
core area with 8 banks of 1,404.5 um2              21,678 um2
height at 1.6:1, (21,678 / 1.6) ^ 0.5              116.40 um
rows, 116.40 / 0.27 rounded                        431 (116.37 um)
width, 1.6 x 116.37                                186.192 um (3,448 sites)
core area                                          21,667 um2
utilization at flow-22's cell area                 52.06%
die, with the 2.16 um pin margin on each side      190.512 x 120.69 um, 22,993 um2
=================================================  ==============================

The width is exactly 1.6 times the height. One row more (432 rows, 3,456 sites) gives a
die of 23,097 um2, above the 23,010 um2 that the specification's limits allow, and
51.6% utilization. One row less gives 52.6%, which leaves the 0.5 point tolerance no
room for the cells that repair adds. The flow sets the outline in flow/config.mk, and
scripts/check_floorplan.py holds the core to 1.6:1 within one site.

On this outline revision A routed 5,456 um2 of cells (flow-26), 52.3%, and revision B
5,461 um2, 52.4%. Both are inside 52% +- 0.5, which scripts/measure.py and the routed
floorplan check now hold. The 26 um2 over release 1.1 are hold cells and setup repairs
(runs/flow-25.rst).

Macros
------

The eight banks stand in one row against the north edge. Their pins are all on one
long side, on M4, with the address, enable and clock pins at the north end in R0.
The banks are therefore flipped north-south so that those pins face the logic in the
south band. They form four pairs, one per texel parity. In each pair bank (pu, pv) of
half 0 has its pins facing east (R180) and bank (pu, pv) of half 1 faces west (MX),
across a 10 um channel. The channel holds both banks' hold buffers, texel-select
registers and half swap, and one 128-bit write-data bus that both banks share. Pairs
stand back to back, where the banks have no pins. Each bank keeps a 2 um halo.

==============================================  ==========
item                                            width (um)
==============================================  ==========
west column                                     8.272
bank row, 8 x 16.72 + 4 x 10                    173.76
east column                                     4.16
core width                                      186.192
==============================================  ==========

The bank row is fixed by the banks and the channels, so the 1.7 um that the narrower
core takes off comes out of the columns. The east column keeps its 4.16 um, which is
2.16 um of rows past the halo (40 sites). Narrower, it would leave rows of a few sites,
too short for a tap and a cell. The west column takes the rest and has 6.27 um of rows
past the halo. The columns hold little logic. The bank row is 84 um high, which leaves
a south band of 32.37 um across the whole width (33.45 um before). No region is fixed
for the logic, and the placer pulls each group toward its pins and banks. We expect
stages A and F at the west end of the band beside the request pins, the tag
sub-arrays next to them, the scheduler in the centre at the mouths of the first two
channels, the miss controller and fill register beside the south pins, and the
crossbar and stage O at the east end. The ring node and its crossings sit at the
northwest, below the ring pins.

The scheduler area, from the first bank's east edge to the fourth bank's west edge
and 16 um deep below the row's halo (half the south band), is kept below 45% density so that revision B's
gates and flops place beside it. The placers treat a partial blockage as a full one,
so the limit is built from upright stripes of full blockage, 22 sites in every 40.
The stripes are removed before fill, because filler cells kept out of them would
leave n-wells without a tap.

Pins
----

===========  =========================================  ======  ======  ==========
edge         interface                                  pins    layer   pitch (um)
===========  =========================================  ======  ======  ==========
west         request                                    205     M4      0.568
east         texel                                      292     M4, M6  0.399
south        line request and fill                      299     M5      0.603
north        scan (33) and ring (70), west end          103     M5      0.15, 0.16
southwest    clk, rst_n                                 2       M5
===========  =========================================  ======  ======  ==========

The west and east groups span the core's height (116.37 um) and the south group the
core's width less its first 6 um (180.19 um). On the shorter core every pitch is under
1% tighter than before (west 0.57, east 0.40, south 0.61 um). The east edge stays the
densest, and 0.399 um is still eight M4 tracks (0.048 um) or six M6 tracks (0.064 um).
The north spans do not depend on the outline.

Each group is spread evenly along its span in bus order. On the west edge lane 0
sits below the handshake pins and lane 1 above them. East pins beside the bank row are on M6, which
crosses the banks, and the rest on M4. The banks fill the north edge, so the scan and
ring pins take its first 17 um, about three M5 tracks apart, and reach the west
column over the first bank on M5. The clock pin sits at the southwest corner, where
the shader core's clock spine drops.


Clock tree
==========

The clock enters at the southwest corner. The tree runs east along the south band
and north into the channels. The tree builder's result is corrected in six steps
after CTS (flow/scripts/cts_post.tcl).

- Clock gate feed. The builder gives the nine clock gates a tree of their own, rooted
  at their centre far east of the clock pin, and then delays the register tree by as
  many buffers to match. The gates are fed from the trunk instead, one buffer to each
  group of gates within 80 um, and the delay buffers and the fork buffer ahead of the
  register tree come out (runs/cts-insertion.rst).
- Leaf buffers. Behind a clock gate the builder spreads its branch points over the box
  of the gate's registers, and points that land on a bank are legalized into a channel
  far from their registers. Such a leaf buffer is moved back to the centre of its
  registers.
- Far registers. A register more than 35 um from its clock driver gets a leaf buffer
  of its own at its place, fed beside the driver where the driver also clocks near
  registers, so that it keeps their depth (runs/clock-slew-tt.rst).
- Bank clock pins. The builder would give the banks a tree of their own, clocked well
  ahead of the flops. Their clock pins are taken off the net for CTS. Each bank then
  finds the nearest leaf that is not behind a clock gate, because a gated leaf would
  stop the bank whenever its stage holds, and takes a BUFx12 of its own at its clock
  pin, fed from the net two buffers above that leaf. The bank then clocks about 10 ps
  ahead of the mean register at FF, which its 50 ps input hold needs, where on the leaf
  it clocked up to 20 ps after it (runs/cts-09.rst). Its read path starts earlier by
  the same amount, and the issue loop into its enables and words loses it from a
  large margin.
- Gated branches. Each gated branch is brought to within 15 ps of the mean arrival of
  the ungated registers by delay buffers ahead of its gate.
- Insertion delay. LVT BUFx4 buffers (about 29 ps each at SS) are placed between the
  clock pin and the trunk, one at a time, until the registers' mean arrival is within
  half a buffer of 350 ps on placement estimates. The tree alone reaches about 240 ps,
  so four are needed.

The flow loads only the slow and fast corners, so the clock stage then reads the tree
with the typical libraries alone and stops when an estimated clock pin passes 45 ps
(flow/scripts/cts_slew_tt.tcl), which stands for about 58 ps on extracted wires
against the 60 ps limit.

The clock buffers are SLVT, some 700 cells, well inside the 35% share. The figures of
the routed tree are those of the release run in the README.

========================================  ======================
target                                    value
========================================  ======================
skew, clk                                 80 ps
insertion delay, clk                      350 ps +- 10 ps at SS
clock-pin slew at the typical corner      60 ps at most
shift mode, clk and ring_clk              100 MHz
========================================  ======================

The insertion delay matches the address unit and the filter, which clock their side
of the request and texel ports at 350 ps at SS. It is the registers' mean clock
arrival, midway between early and late with the banks left out, which is also the
point that the port budgets count from. The ECO stage trims it on the extraction by
changing the threshold voltage of the insertion buffers, which moves the mean by
about 5 ps a buffer to SLVT and 10 ps to RVT without a change of footprint
(flow/scripts/insertion_trim.tcl). We hold it to 350 +- 10 ps at SS
(scripts/measure.py). The tolerance covers one trim step and the route of the nets
that the ECO stage touches, and 10 ps is 1% of the cycle at 950 MHz. Every ps of
mismatch moves the same amount of margin between setup and hold on the request and
texel ports, and the hand-off SDC gives the top level the measured arrival at each
corner. The insertion buffers are common to every register, so they change no skew
and no slack inside the block. The ring_clk tree is small and stays in the west
column.

Hold repair
-----------

Hold is repaired after the clock tree, at global route and in the ECO stage on the
extracted wires. The first two work on estimates with a 7 ps margin. On flow-22's
routed database the placement estimate of FF hold slack in func mode was optimistic by
at most 4.6 ps at 95% of the endpoints under 40 ps, and the global-route estimate by at
most 4.5 ps, with median errors under 1 ps (runs/wire-estimates.rst). The ECO stage
repairs on the extraction to 6 ps of hold and 13 ps of setup, which leaves 2 and 3 ps
above the release's +4 and +10 ps for the route of the nets that it touches
(runs/flow-25.rst). Setup is repaired 15 ps above the clock after the tree and at
global route, because on the new outline the extraction read 13 to 16 ps less than
global route on the request paths into stage F. From the clock tree on, repair may use the RVT delay cells HB1xp67 to
HB4xp67. It takes HB4xp67, which gives the most delay per area (41 ps at FF in 0.102
um2) and the fewest cells, and at that size the 114 um2 limit allows 1,117 of them.
Hold repair picks its cell from the least leaky flavour and the other repairs buffer
with the second, so the L and SL delay cells stay barred. At SS the same cell takes
80 to 104 ps, so a hold cell on a path with less setup slack than that would move
the miss to setup at SS.

The port delays stay at 0 ps from the mean clock arrival, since the neighbours' fast
corner launch and capture times are not given. A port register therefore needs the
port buffer and one delay cell on most input paths. Hold-repair cells are counted by
scripts/hold_cells.py in the own checks of both revisions.

================================================  ===============
target                                            value
================================================  ===============
hold-repair cells, revision A                     at most 1,200
their area                                        at most 114 um2
hold slack at FF, both revisions                  at least +4 ps
================================================  ===============


Power grid
==========

=====================  ==========  ==========  ================================
layer                  width (um)  pitch (um)  role
=====================  ==========  ==========  ================================
M1, M2                 0.018       0.54        followpins on every row
M5                     0.12        2.7         straps over the core
M5 over the banks      0.12        2.7         cross every M4 rail of a bank
M6                     0.288       5.4         straps over the core
M7                     0.544       10.8        straps, the block's supply pins
=====================  ==========  ==========  ================================

The M6 to M7 vias use a 78 nm cut pitch, because the default arrays put cuts closer
than the deck allows.

The M7 straps are the block's pins, so every part of the core must lie within half a
pitch of one. pdn.tcl places as many pairs as the core width holds and centres them:
18 pairs on the 186.192 um core, 0.672 um from each edge. Release 1.1 started them 2.7 um
from the west edge, which on the narrower core left the east 9.7 um without a pin
(flow-23, design review O1).

Most of the static drop is along the M1 and M2 rails between two M5 straps, because
those rails are 18 nm wide. In flow-23, with M5 at 5.4 um, the worst node was a cell on
the rail at the south-west corner of a channel, 4.13 mV (0.590%) down. M5 is therefore at
2.7 um, which halves the longest rail run. A relative comparison on flow-23's placement
(analyze_power_grid, uniform activity) gave about half the worst drop with M5 at 2.7 um and
3% less with M7 at 5.4 um, so M7 keeps its pitch. The extra M5 straps take about 7% of
the M5 tracks, a layer that global route used to 15%.

Static IR drop is held to 2% of the supply on each rail, taking 4 mW per SRAM
(32 mW for the eight banks, an estimate from the abstract model) and the logic power
from the workload run's activity. The limit counts from the block's M7 pins.
Enif-TC is one level of the GPU hierarchy, and the drop of the top-level grid down to
those pins adds to ours. Of the 2% the block takes 0.6% and the top level 1.4% (see
doc/integration.rst), and the sign-off's limit is the block's 0.6%. The SRAM power is the
4 mW figure, not a model of the bank, so every measured drop is an estimate.


Revision B
==========

Revision B is the stepping that follows the frozen design. When the address unit
clamps a trilinear pixel's level at the coarsest mip, both level-requests name the
same texels, pick the same half and replay in revision A. Revision B reads the banks
once for such a pixel and writes the texels into both lanes' X registers in the same
cycle, which we call a shared issue. On a saturated clamped-level stream it saves
exactly one cycle per identical pair. Everything else, including the miss order,
fills, updates and resets, is revision A's. The cycle rules of both revisions are
in doc/interface.rst, with each difference marked by revision.

Identical pairs
---------------

We compare what the issue uses and nothing more. A compare of the request fields
would be made at A and carried through F to T in two more flops, and it disagrees
with the banks on wrapped coordinates (u = 0 and u = 5 on a level one texel wide read
the same texel). Comparing every field that F derives, about 193 bits a lane, would
take about 260 cells. The compare reads the F registers, after the wrap, the clamp to
edge and the level-size clamp of footprint generation.

A pixel is a shared-issue candidate when all of these hold at F.

- req_trilinear was 1 and both lanes are valid.
- Both lanes pick the same half, which is the collision flag f_collide of
  revision A.
- For each of the four banks, the two lanes have equal bank words (f_bank_word, 8
  bits with 16 sets, 7 with 8) and equal texel selects (f_bank_select, 2 bits).
  With 8 sets the RTL keeps the 256x128 banks and uses half of their words. Banks of
  64x256 would take a 6-bit word {line slot, y[2]} and a 3-bit select
  {y[1], x[2:1]}, which is again 9 bits a bank.

The sideband, slot, level, line base, wrap modes and the raw coordinates are not
compared. Each lane keeps its own sideband, which travels beside the texels as in
revision A, so a pair that differs only in sideband (0x0001 and 0x0002) shares its
issue and returns 0x0001 on tex_sideband_0 and 0x0002 on tex_sideband_1.

Equal bank words give both lanes the same tag entries, because a word holds the line
slot {ly[0], lx[0], set}. Both lanes hitting then means that each entry holds the
key of both lanes, so the two lanes name the same lines and the four banks hold
texels of both. That is why the shared issue also requires both lanes to hit in the
cycle it is made. Two lanes with equal words on different lines (two textures whose
coarsest levels share one entry, for example) can never both hit, and they replay
after their misses as in revision A. We call a candidate whose lanes name the same
lines an identical pair. Only identical pairs take a shared issue, and every identical
pair takes exactly one, because its two lanes probe the same entries with the same
keys and their hit flags change together.

The shared issue relies on two properties of revision A's datapath, which we checked
in the frozen RTL.

- Each lane has its own registered half select and corner banks at X. enif_tc_xbar
  picks each corner of lane i from {r_half[i], corner bank}, and each lane's X
  register loads on its own r_issue[i], so both lanes can load from one half at the
  same edge.
- An issue reads all four banks of its half, each at the issuing lane's word
  (bank_enable is half_reads[h] in enif_tc_sched). A bank that only lane 0's corners
  use is therefore still read. On a level two texels wide with clamp to edge, lane 0
  at u = 0 uses banks (0, 0) and (1, 0), and lane 1 at u = -1 uses only bank (0, 0).
  Bank (1, 0) is read at lane 1's word and select for x = 0, which address lane 0's
  texel x = 1.

The compare needs a word for every bank, also for a bank that no corner uses. The
footprint already forms one. Its texel is the one of that bank's parity taken from
the corner coordinates, x = x0 if x0[0] equals the bank's column parity and x1
otherwise, and y likewise, so that x = x0 = x1 when the level is one texel wide or u
is clamped at an edge.

Issue, ready and miss order
---------------------------

- T registers one new flag, t_replay = f_collide AND NOT (f_trilinear AND equal
  words AND equal selects), with the pixel. It replaces t_collide in the issue
  decision. A candidate whose two lanes are ready (valid, not issued, all lines hit,
  no fill beat written into the half) issues both lanes at once. The bank controls
  of revision A then drive lane 1's words into the half, which equal lane 0's.
- If only one lane of a candidate is ready, which happens only on different lines, it
  issues alone and the other follows later as a replay, as in revision A.
- req_ready drops for one cycle only when a pixel with t_replay set enters T, so an
  identical pair no longer takes a cycle of acceptance. Lifting the drop for all
  collision pixels would break the 8-cycle bound (design review R3). For an identical
  pair it is safe, because a pair that hits leaves T after one cycle like any
  other pixel, and a pair that does not hit holds T for a miss, which the bound
  excludes.
- t_collide keeps its meaning and its other uses, which are the replay count in
  enif_tc_sched and the two fetch_allowed terms of enif_tc_miss. The frozen RTL has
  one t_collide flop and no copy per consumer group. Its output drives three cells
  in our synthesis of revision A, and in revision B t_replay drives the one issue
  gate (an OA21) that t_collide drove. The miss order still treats an
  identical pair as two lanes of one half, so lane 0 fetches first and lane 1 may
  fetch only after lane 0 has issued. For a pair on the same lines, lane 0's tag
  writes set the hit flags of both lanes, so the pair makes one line request per
  missing line and takes one shared issue two edges after the last beat. Clearing
  t_collide for identical pairs instead would let lane 1 request the same line again,
  and the tail of that answer would land in the next pixel's set under its key.
- REPLAY_COUNT counts second issues of collision pixels as before, so a shared issue
  counts no replay. HIT_COUNT counts both lanes of a shared issue.

RTL change
----------

The patch, eco/enif_tc_revb.patch, touches four files and adds one flop. ``make
revb-rtl`` applies it to a copy of rtl/ in build/revb/rtl and fails when a hunk needs
an offset or fuzz.

======================  ==============================================================
module                  change
======================  ==============================================================
enif_tc_stage_f         new output f_replay, f_collide AND NOT (f_trilinear AND equal
                        words AND equal selects over the four banks)
enif_tc_stage_t         new flop t_replay, loaded from f_replay beside t_collide on
                        lane_clk[0], without a reset of its own
enif_tc_sched           issue[1] = lane_ready[1] AND NOT (t_replay AND lane_ready[0])
enif_tc                 collision_entering = advance AND f_replay, and the wiring
======================  ==============================================================

The miss controller, tags, output stages, input stage and ring are unchanged.

Timing of the added logic
-------------------------

The compare runs from the F registers to the new T flop, which is a full cycle with
no other logic on it, and f_replay also takes f_collide's place in the req_ready
flop's input. Its worst input is a bank word of the F register.

=====================================================  ==========
item                                                   ps
=====================================================  ==========
period                                                 1176
setup uncertainty, clock skew, clock derate            -145
t_replay setup                                         about -20
left for the path                                      1011
after the 5% late data derate (1011 / 1.05)            963
F register clock-to-Q, DFFHQNx1 at SS                  about -100
left for logic and wire                                about 860
=====================================================  ==========

Our synthesis maps the compare to four levels (XOR2, OR4 or OR5, OR3, then an OA21
with f_trilinear and f_collide). We take the neighbouring paths of flow-16's routed
database at the slow corner, with the sign-off's parasitics, as the reference. There
f_collide, which starts at the same F registers and is three levels deep, is formed
948 ps after the clock edge at the clk pin (607 ps after the F clock pin). f_replay
has one level more than f_collide and about the same wire, so we expect it about
60 ps later.

==================================================  ==========  ====================
endpoint, slow corner                               flow-16     revision B (estimate)
==================================================  ==========  ====================
F registers to t_collide (f_collide)                +444.9 ps
F registers to t_replay (f_replay)                              about +380 ps
f_collide to the req_ready flop                     +377.6 ps   about +315 ps
worst path to the req_ready flop, through advance   +207.9 ps   unchanged
t_collide to the issue loop, worst endpoint         +506.8 ps   t_replay, fanout 1
==================================================  ==========  ====================

advance is formed about 1,063 ps after the clock edge at the clk pin and reaches
the req_ready logic through a buffer at 1,136 ps, so f_replay arrives there about
100 ps ahead of it, not 400 ps. The req_ready flop sits near the request pins, about
40 um west of t_collide, and the worst path into it stays the one through advance.
These are estimates from before the ECO. Routed, revision B's sign-off (revb-b3) gives
+12.6 ps of setup slack over all paths and +4.1 ps of hold at FF.

The issue loop gains no gate level. t_replay takes the pin that t_collide had in the
issue[1] term, and f_replay takes the pin that f_collide had in collision_entering.
The new flop must sit beside the issue gates, like the other T flags, so that its
wire to them is no longer than t_collide's. The new data paths cross at least four
gates or a T flop and then the existing loop, so they are not at risk for hold. The
scan stitch adds two direct links on one leaf, from t_collide's output to t_replay's
scan input and from t_replay's output to the scan input of t_collide's former
successor. They have no gate between the flops, like every other link of the chain,
so the ECO's hold repair on extracted parasitics must cover them.

Cells, flops and placement
--------------------------

The words and selects of the four banks hold only 20 distinct bits a lane at 16
sets, because banks of one column parity share their x fields and banks of one row
parity share their y fields. Synthesis merges the repeated F flops, so the compare
has one XOR2 per distinct bit. The counts below are the cells that feed nothing but
f_replay in the flow's synthesis of the patched RTL (16 sets). We did not synthesize
revision B with 8 sets, where 18 bits are distinct.

=================================================  =========
item                                               cells
=================================================  =========
XOR2, one per distinct bit                         20
OR4, OR5 and OR3 reduction                         6
OA21 with f_trilinear and f_collide                1
t_replay flop                                      1
total                                              28
=================================================  =========

The whole netlist grows by 109 cells and one flop (37,703 to 37,812 cells, 5,922 to
5,923 flops), because ABC maps some unchanged logic differently. The ECO adds only
the cone that changed. Each of the 40 compared F flops gains one load, and repair may
buffer a few of them. We expect at most 80 cells after repair, against the 300
allowed. The
requirements' first estimate was about 100 gates and two flops, with a flag at I
for the shared issue. That flag is not needed, because the two issue bits already
travel to I and R, and each lane's X register loads through its own crossbar
selects from the same bank outputs.

The cells are placed in the room beside the scheduler, from the first bank's east
edge to the fourth bank's west edge and 16 um deep below the row's halo (53.4 x 16 um,
kept below 45% density in revision A, so more than 400 um2 are free against about
7 um2 of new cells). The flop goes next to t_collide's flop.

- Clock. t_replay must hold with T, so it takes the leaf of stage T's lane 0 gate
  (stage_t g_gate[0] lane_gate) that clocks t_collide. No clock cell is added.
- Scan. The flop joins the clk chain that holds t_collide's flop, stitched right
  after it. With the chains of release 1.1 that is chain 6, and the clk chains then
  hold 369 to 370 flops against 364 on ring_clk, 1.6% apart, well within 10%.
- Reset. Like t_collide it has no reset of its own. f_replay contains f_valid, which
  the core reset clears, and the T gates are open during the reset, so t_replay is 0
  from the second reset edge on. t_valid hides it in any case, and the four-state
  check sees no unknown control output from it.
- An identical pair offered in the first cycle that req_ready rises after a core reset
  is taken normally. The tags are empty then, so it misses, makes one line request
  per line and takes a shared issue after the fill.

Freezing and counting
---------------------

The ECO keeps macros, pins, the power grid and the clock tree of revision A's routed
database. The [frozen] table of revision B keeps ports, pins, pin_order, outline and
clock_tree, with an except entry that names the new flop, because the clock_tree
item compares the sinks of every leaf and the new flop is one more sink. No keep item
covers macros or the power grid alone, since placement forbids the moves that
legalization makes and layers would also freeze signal wires. A small own check
therefore compares the macro origins and orientations and the shapes of the supply
nets with revision A's database.

Fill covers the scheduler room since the stripes leave before fill. The ECO's own
table counts fill and tap cells like any other instance, but the sign-off's frozen
check leaves fill out of cells_added and cells_removed: in revb-b3 it counts 34 cells
added and 1 removed, where the ECO's table counts 154 added and 121 removed with the
fillers replaced around the new cells. Tap cells stay in place, and the new cells go
between them. The ECO removes fill only where a new cell lands and fills only the
gaps that leaves.

Measured saving
---------------

cycles_saved_per_identical_pair is measured on a saturated stream in which each
pixel is offered from the cycle after the previous one was accepted, and N is the
number of its pixels that take a shared issue. The stream must start with the
pipeline empty. Its first pixel is offered only after the previous pixel's response
and after every line request has been answered, because a pixel still in the
pipeline at the first acceptance would put its own replay cycle into revision A's
span. One warm identical pair ahead of 400 measured pairs gives 1.0025. The figure
is the number of cycles from the first acceptance to the last response
of the stream in revision A, less the same number in revision B, divided by N. The
goal is exactly 1. Per response the latency falls by 1 to 3 cycles, and on pairs
offered every other cycle 40 pairs save only 3 cycles in all, so only the total time
of a saturated stream gives a per-pair figure. The reference model gives these
values.

=======================================================  ==========  ==========  ======
stream (reference model)                                 revision A  revision B  saved
=======================================================  ==========  ==========  ======
40 warm identical pairs back to back, last response      85          45          40
same, in a model copy that keeps the req_ready drop      85          84          1
40 warm identical pairs offered every other cycle        87          84          3
clamped_hits, 400 identical pairs                        805         405         400
clamped_mixed, 314 identical pairs among 600 pixels      21,384      21,070      314
=======================================================  ==========  ==========  ======

The two bench runs give exactly 1 in the model. In clamped_mixed the misses, replays
and bilinear pixels cost the same cycles in both revisions, because a saturated stream
keeps T busy and the L1.5 port answers each request after the same delays. Both
revisions also request the same lines in the same order. A stream with idle gaps, or
with an invalidate or mode update whose apply cycle depends on when the pipeline
drains, need not give an exact figure.


Sizing
======

``TAG_SETS`` sets the number of tag sets per sub-array. It is 16 as planned, and 8
is accepted (with 64x256 banks, 16 KB). With 8 sets the set index is
{ly[2:1], lx[1]} and the tag keeps lx[8:2], 22 bits. The tag flops are
8 x TAG_SETS x 21 at 16 sets (2,688) and 8 x 8 x 22 at 8 sets (1,408).

Cells at first synthesis
------------------------

=========  ======  ===============  =====  ==========
TAG_SETS   cells   cell area (um2)  flops  tag flops
=========  ======  ===============  =====  ==========
16         37,620  4,361            5,918  2,688
8          27,803  3,239            4,629  1,408
=========  ======  ===============  =====  ==========

Both counts come from the flow's own synthesis (runs/synth-sizing.rst). The largest
accepted setting, 16 sets, is the nearest to the planned 48,000 cells, so TAG_SETS stays
16 and the planned size is corrected to about 37,600 cells at synthesis and 42,000
placed, with scan, the clock tree and repair.


Verification
============

The specification and the reference model come before the RTL. The testbench is
written from the specification by an engineer who writes no RTL.

- model/enif_model.py is the cycle-exact model of the whole block, with the L1.5
  responder and the request driver. model/ring_model.py steps the ring domain and the
  crossings edge by edge. model/footprint.py is the twin of enif_tc_footprint and
  enif_tc_line_number.
- Two Murphi models run with ``make model`` (rumur), described below. Each
  counterexample becomes a bench case.
- model/gen_cases.py writes the vectors in tests/cases/ from model/scenarios.py. The
  bench tb/enif_tc_tb.sv checks each texel, response cycle, line request and ring
  word against them.
- Our own scripts cover what the sign-off does not measure, and ``make own-checks``
  runs the first three on the final database.

  - scripts/scan_shift.py shifts all chains of a database in Icarus with both
    clocks and with each clock alone.
  - scripts/reset_xcheck.py runs a four-state reset simulation in Icarus, on the RTL
    or a netlist, in which no control output may be unknown after reset.
  - scripts/measure.py gives utilization over the core less macros, the SLVT share
    (at most 35% of cells), and clk skew (80 ps) and insertion delay (350 +- 10 ps)
    at the slow corner.
  - scripts/check_floorplan.py holds the placed or routed database and the flow
    settings to the floorplan and scan targets (outline, banks, pins, routing
    layers, chains), in CI after placement.
- The ``signoff`` command is the sign-off. CI (.ci/run) checks the committed vectors
  against a fresh run of the model, runs the sign-off's lock, design, bench, mutant
  and coverage checks, and then the flow through placement with the placement
  checks and the early sign-off run on the placed database. ``make signoff``
  builds the block to GDS and runs the full sign-off and our own checks outside
  CI. The reference model, the issue Murphi model and the vectors take both
  revisions (see Revision B). ``make revb-rtl`` applies eco/enif_tc_revb.patch to a
  copy of the RTL, and ``make signoff`` builds revision B on revision A's routed
  database (flow/revb.mk) and signs off both.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bench run
     - covers
   * - smoke
     - trilinear and bilinear pixels of two textures, cold and then warm, with single
       lanes, and the counters read over the ring
   * - workload
     - 160 cold mixed pixels, a warm trilinear phase of 420 pixels (the peak window),
       then 240 mixed pixels with replays, misses and idle gaps. It prints both
       figures and gives the activity for power
   * - replay_sets
     - two cold lanes on sub-array 00 set 0, each sub-array contended set by set, one
       lane hitting while the other misses in both orders, three collisions followed
       by a clean hit, and streams of pairs, single lanes and trilinear hits
   * - wrap
     - all pairs of wrap modes on small and clamped levels, non-square levels and
       mirrored edges, the edges of a 4096-wide level with its mode written as 13
   * - misses
     - footprints across line corners in split and shared halves under ten L1.5
       patterns (ready delays 0 to 5, latencies 1 to 60, gaps 0 to 3), and sparse
       requests that leave the port idle
   * - core_reset
     - a reset in mid-stream with req_valid high, a reset during a miss with a slow
       L1.5 port, an access offered in the first cycle after the reset, a reset with
       the pipeline idle, resets while a mode set or an invalidate waits for the
       drain, a reset in the middle of a line's fill beats, and two resets 11 edges
       apart while a mode set crosses
   * - core_reset_apply
     - core resets 1 to 5 core cycles after a mode set's apply, each followed by a mode
       write that changes a slot's size, a pixel stream on another slot from the first
       req_ready, and a read of the new slot at its far corner
   * - core_reset_status
     - STATUS read back to back while a core reset cuts the set sent after a ring reset
       and while one cuts an ordinary mode write's set, until req_ready rises
   * - core_reset_counters
     - core resets in mid-traffic just after a snapshot capture, each with HIT_COUNT
       read as soon as the ring has loaded that snapshot
   * - ring_reset
     - a reset in the middle of a write frame followed by a read and a write as soon
       as words are taken, a data word that arrives without its header, resets while
       a mode transfer and an invalidate are in flight, and the modes programmed again
   * - ring
     - all mode registers written and read back, the other and unused addresses,
       frames for other nodes and replies passing through, counters after traffic and
       after an idle gap, counting disabled and enabled
   * - invalidate
     - an invalidate in mid-traffic with STATUS polled, a mode update in mid-traffic
       that moves a line, and a slot's line base rebound after a completed invalidate
   * - mip
     - a full chain at an aligned base, each level pair cold and then warm, and a chain
       placed across a 2^19-line boundary that replays with correct texels
   * - random
     - 700 pixels on ten random surfaces (texture, level and 24 x 24 window), with
       random wrap modes, coordinates anywhere in 16 bits, single lanes, idle gaps and
       a random L1.5 port
   * - clamped_hits
     - a clamped-level workload that hits: two clamp levels are warmed (16x16 texels
       in one half, one texel in the other), then 400 identical pairs with random wrap
       modes follow back to back. The second lane's coordinates differ as sent by a
       whole wrap period or lie further past a clamped edge. The 400 pairs are the
       measured stream
   * - clamped_mixed
     - a saturated clamped-level stream of 600 pixels, half of them identical pairs
       on clamp levels that evict each other, mixed with trilinear pixels, bilinear
       pairs in one half (replays) and in two, and single lanes, under a slow and
       uneven L1.5 port. The whole stream is measured
   * - identical_pairs
     - the review cases of revision B: a pair on a level one texel wide with u = 0 and
       u = 5, a pair that differs only in sideband (0x0001, 0x0002), each cold and
       then warm, 40 warm pairs back to back, 36 pairs whose lanes use different
       banks of one line (clamp to edge on levels of 2x1 and 4x1 texels), a pair offered as soon as req_ready
       rises after a core reset, a pair behind replaying pixels, equal bank words on
       two textures' lines in one tag entry, a bilinear pixel with identical lanes
       (which replays in both revisions), and pairs around an invalidate

Every run has vectors for both revisions (see doc/interface.rst, Vectors of each
revision). Revision A's bench reads tests/cases/NAME.hex with +test=NAME, for the
three clamped-level runs as well (+test=clamped_hits, +test=clamped_mixed,
+test=identical_pairs), so revision A's count for the saving is checked against
revision A's RTL. Revision A's three clamped-level files share its twelfth run.
Revision B's bench reads tests/cases/revb/NAME.hex with +test=NAME +revision=B. Its
fourteen files go into twelve runs (ring_reset with ring, clamped_hits with
identical_pairs), and it prints cycles_saved_per_identical_pair from clamped_hits
and clamped_mixed, each measured stream in a run that prints no other saving.

The workload run prints two figures that have goals in the sign-off limits.

- peak_texels_per_cycle is the number of valid texels returned in the warm trilinear
  phase without replay, divided by the cycles from its first to its last response. The
  goal is at least 7.95.
- hit_latency_cycles is the longest latency, over the whole run, of a response whose
  valid lanes all hit at their first probe and use different halves (or took a
  shared issue in revision B), and whose pixel was held between acceptance and T
  only by single replays of collision pixels. The goal is at most 8.

model/selftest.py checks the model itself against the review cases. It runs every
stream of four warm pixels, each a colliding bilinear pair, a single bilinear pixel or
a trilinear pixel, with gaps of 0 to 2 cycles (2,187 streams), and finds a longest
counted hit latency of 8. It finds 8.0 texels per cycle on warm trilinear traffic and
4.27 on a stream of bilinear pairs that replay.

Murphi models
-------------

The miss protocol was model-checked at the smallest sizes at which requests collide.
One rule firing is one clk edge, and every input of the edge (rst_n, mem_req_ready, a
fill beat, a new pixel, an invalidate) is a choice, so every L1.5 port within the
stated waits is covered, not only the bench's responder.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - model
     - size
     - checks
   * - linefill
     - three lines in two line slots, eight beats, ready within one cycle of a
       request and beats within two, five port output stages that a reset does not
       clear
     - ownership, data (a valid tag holds all eight rows), order, the request
       protocol, progress within 8 cycles
   * - issue
     - two lanes, two halves, two sets, five lines of two beats, stages A to O with
       the skid buffer, replay, miss, fill, invalidate and core reset, and with
       REVISION_B set, four kinds of shared-issue candidate and the shared issue
     - data, response order, hit flags equal to a fresh probe, at most one request
       per lane, counted hits within 8 cycles, progress, and in revision B two lanes
       of one half issued together only as a candidate

The runs recorded in model/murphi/README.rst give no error with every cover reached,
33,272 states for linefill (1 s), 915,056 states for issue (162 s on two threads) and
1,194,376 for issue in revision B (249 s on a loaded machine), all inside the
five-minute limit. Thirteen negative runs each remove one rule and each end in a
counterexample. The models leave out footprints of more than one line, texel values
and the crossbar, eight beats in the issue model, port waits longer than stated, the
ring and its crossings, and five of the nine kinds of candidate, which mirror the
four that are kept.

Writing the models fixed these rules, which are now part of this specification. The
last two come from revision B's setting.

- A presented line request stays unchanged until it is taken, and only a core reset
  withdraws it.
- A request joins the outstanding queue and clears its victim's valid bit at the edge
  it is presented. No two requests are outstanding for one line slot.
- A line shared by both lanes is requested once, and its tag write sets the hit flag
  of both lanes.
- The L1.5 port is never reset without the core.
- A shared issue needs both lanes ready in that cycle, hits included, because equal
  bank words alone allow two lines of one tag entry.
- A candidate keeps the miss order of two lanes in one half, and req_ready still
  drops for every other collision pixel.

The linefill model also found a case in the design. A beat of a request taken before
a short core reset that arrives long after it can be written as row 0 of a request
that the block has presented but the port has not taken, because the queue is
written at presentation. The interface now requires the port to drop such beats, and
the block writes a beat only into a request that the port has taken, in the RTL and
in both models (design review R18).

Results
-------

Runs and their records are kept in runs/, and the sign-off figures in
runs/signoff.csv. The figures below are those of release 2.0.1: revision A is flow-28 and
revision B is revb-b9 (runs/flow-28.rst, runs/revb-eco.rst), each one layout timed at both
grades. The release run of each release is named in the README. Every figure through a bank
rests on the typical-only SRAM model and is an estimate.

=====================================  ================  ================  =====================
figure                                 revision A        revision B        target
=====================================  ================  ================  =====================
bench peak_texels_per_cycle            8                 8                 at least 7.95
bench hit_latency_cycles               8                 8                 at most 8
cycles saved per identical pair                          1                 exactly 1
setup slack, func, SS, 950 MHz         +17.9 ps          +16.9 ps          +10 ps or more
setup slack, func, SS, 850 MHz         +141.9 ps         +140.9 ps         +10 ps or more
hold slack, func, FF                   +6.1 ps           +8.1 ps           +4 ps or more
clk skew (sign-off)                    68.7 ps           67.7 ps           80 ps
clk insertion delay, SS, mean          351.0 ps          351.3 ps          350 +- 10 ps
clock-pin slew, typical corner         43.7 ps           43.7 ps           60 ps
static IR drop, 950 MHz                0.39%             0.39%             0.6% (block share)
utilization                            52.3%             52.4%             52% +- 0.5
standard cells (measure.py)            5,459 um2         5,466 um2         5,470 um2 (A)
SLVT share                             7.6%              7.6%              35% at most
scan chains                            364 to 370 flops  364 to 370 flops  within 10%
hold-repair cells                      911, 93.0 um2     940, 95.9 um2     1,200 and 114 um2
=====================================  ================  ================  =====================

The first pass to GDS (runs/flow-12) missed the insertion delay (369 ps), the slew limit
on 20 pins and LVS under the scheduler stripes. The runs between it and the release,
and what each fixed, are in runs/runs.csv and the records beside it.

RTL freeze
==========

RTL is frozen at commit bda9bf4, the slot-by-slot mode transfer, which main took in
merge b4ce7fa. Every routed run since (flow-12 on) is built from that RTL. From here on
an RTL change needs a reason from a report, a review or a failing test, named in its
commit message. Coverage is in CI (make ci-function).

One such change followed. The worst setup path of flow-16 (-12.9 ps at SS) ran from the
miss queue's read pointer through the 8:1 queue mux, the lane and line selects and the
set decode to the tag write enables. The queue head is now a registered copy of the
entry the next cycle reads, with the entry written in the same cycle taken from the
request. It equals queue[queue_read] after every clock edge (a one-step induction in
SymbiYosys), so no cycle moves. It adds four flops.

The outline is fixed from the routed cell area of flow-12: 5,649 um2 of standard cells
over a core of 187.92 x 117.45 um (22,071 um2) less 11,236 um2 of banks gives 52.1%
utilization, measured by scripts/measure.py. At 52.0% exactly the core would be
5,649 / 0.52 + 11,236 = 22,100 um2, inside one placement site of the present outline,
so the outline stood for releases 1.0 and 1.1: core 22,071 um2, die 192.24 x 121.77 um =
23,409 um2 at 1.6:1. Release 1.2 derives it again from release 1.1's cell area (see
Outline), and the specification's limits now hold the die to at most 23,010 um2. The
cell bar is twice the corrected planned size of 37,600 cells at synthesis (75,200).
