=================
Enif-TC interface
=================

Enif-TC is seen through four core-clock interfaces and one ring interface. The
texture address unit sends level-requests on the west edge, the filter takes texels
on the east, the L1.5 port takes line requests and returns fill beats on the south,
and the register ring passes through on the north in its own clock domain. The rules
below are cycle exact, and the organisation behind them (halves, sets, banks,
pipeline) is in doc/plan.rst.

Both revisions have the same ports, registers and rules, except for the shared issue
of identical pairs in revision B. Each rule that differs is marked with its revision,
and a rule without a mark holds for both.


Ports
=====

The top module is ``enif_tc`` with parameter ``TAG_SETS = 16``. Lane index i is 0
or 1 and is part of the port name (req_u_0, req_u_1 and so on).

Every input is registered with nothing but buffers before its flop, except
mem_req_ready. Every output is driven by a flop, except the four handshake outputs
req_ready, tex_valid, mem_req_valid and ring_out_valid, which pass one AND gate with
their domain's synchronized reset.

Clocks and resets
-----------------

==========  ===  =====  =====================================================
port        dir  width  description
==========  ===  =====  =====================================================
clk         in   1      core clock, 1176 ps (850 MHz) or 1052 ps (950 MHz)
rst_n       in   1      core reset, active low, asserted asynchronously
ring_clk    in   1      ring clock, 200 MHz, asynchronous to clk
ring_rst_n  in   1      ring reset, active low, asserted asynchronously
==========  ===  =====  =====================================================

Request (west)
--------------

===================  ===  =====  ==================================================
port                 dir  width  description
===================  ===  =====  ==================================================
req_valid            in   1      a pixel is offered
req_ready            out  1      the block takes the offered pixel
req_trilinear        in   1      1: the lanes are the two levels of one pixel.
                                 0: the lanes are independent bilinear pixels
req_lane_valid       in   2      lanes that carry a level-request (trilinear: 11)
req_u_i, req_v_i     in   16     signed coordinates of the footprint's top-left texel
req_level_i          in   4      mip level, 0 to 12
req_slot_i           in   4      texture slot, selects a mode register
req_wrap_u_i         in   2      0 repeat, 1 mirrored repeat, 2 clamp to edge,
req_wrap_v_i                     3 treated as clamp to edge
req_line_base_i      in   40     line number of line (0, 0) of this level
req_sideband_i       in   16     returned unchanged with the texels
===================  ===  =====  ==================================================

Texel (east)
------------

===============================  ===  =====  ========================================
port                             dir  width  description
===============================  ===  =====  ========================================
tex_valid                        out  1      a response, taken by the filter at once
tex_lane_valid                   out  2      copy of req_lane_valid
tex_trilinear                    out  1      copy of req_trilinear
tex_texel_0 .. tex_texel_7       out  32     lane 0 is texels 0 to 3, lane 1 is 4 to 7
tex_sideband_i                   out  16     copy of req_sideband_i
===============================  ===  =====  ========================================

The four texels of a lane are in corner order (u, v), (u+1, v), (u, v+1),
(u+1, v+1).

Line request and fill (south)
-----------------------------

================  ===  =====  =====================================================
port              dir  width  description
================  ===  =====  =====================================================
mem_req_valid     out  1      a line request is offered
mem_req_ready     in   1      the L1.5 port takes it
mem_req_addr      out  40     line number (256-byte lines)
mem_fill_valid    in   1      a fill beat
mem_fill_data     in   256    one texel row, texel x at bits [32x+31:32x]
================  ===  =====  =====================================================

Ring (north)
------------

================  ===  =====  =====================================================
port              dir  width  description
================  ===  =====  =====================================================
ring_in_valid     in   1      a ring word
ring_in_first     in   1      the word is a frame header
ring_in_data      in   32     header or data word
ring_out_valid    out  1      a ring word
ring_out_first    out  1      the word is a frame header
ring_out_data     out  32     header or data word
================  ===  =====  =====================================================

Scan (north, west end)
----------------------

========  ===  =====  ====================================================
port      dir  width  description
========  ===  =====  ====================================================
scan_en   in   1      shift enable, low in functional mode
scan_in   in   16     chain inputs
scan_out  out  16     chain outputs, tied low in the RTL until insertion
========  ===  =====  ====================================================


Cycles
======

Input X at cycle n is the value the block samples at rising edge n of its clock.
Output Y at cycle n is the value driven after rising edge n. A transfer on a valid
and ready pair happens at cycle n when both are high at edge n. The acceptance cycle
a of a pixel is the cycle of its req_valid and req_ready transfer, and its response
cycle r is the cycle in which tex_valid is high for it. Its latency is r - a. Ring
cycles are counted the same way on ring_clk edges.

A reset event (n, d) of a domain means that its reset pin is low as sampled at edges
n to n + d - 1 of that domain's clock.


Requests and responses
======================

A pixel is one transfer on the request port. In a trilinear pixel both lanes are
valid and carry the two level-requests of one sample. In a bilinear transfer each
valid lane carries one pixel. The fields of an invalid lane are ignored. A transfer
without a valid lane is taken like any other and answered with tex_lane_valid 0,
six cycles later when nothing holds it.

Responses leave in acceptance order, one per pixel, and both lanes of a pixel leave
in the same response. tex_lane_valid, tex_trilinear and the sidebands are copies from
the request. A lane that is not valid returns texels 0 and sideband 0. Between
responses each tex\_ output except tex_valid holds its last value, which is 0 after
a core reset.

req_ready
---------

req_ready comes from a flop. It is high after an edge when all of these hold at
that edge.

- The core holds a mode set. After a core reset it holds none until the set has
  come from the ring.
- No mode update or invalidate is pending.
- The input register and the skid register will not both be full after the edge.
  The input register counts as full after every edge at which req_ready was high,
  whether or not a pixel came, so that req_valid feeds nothing but its own flop.
- No collision pixel (both lanes valid and in one half) enters T at the edge.
  In revision B this applies only to a collision pixel that is not a shared-issue
  candidate (see Shared issue).

It is also forced low while the core reset is active. The block takes a pixel
whenever req_ready is high at the edge, and a pixel it takes is answered unless a
core reset comes first. The address unit may change or withdraw a pixel that has not
been taken.

Issue and replay
----------------

A lane issues when it is valid, not yet issued, and all lines it touches hit.
Lanes in different halves issue together. When both lanes are in one half, lane 0
issues first and lane 1 in the next cycle, which is a replay. If only lane 1 can
issue, it issues alone. In the cycle that a fill beat is written, no lane of that
half issues. The pixel leaves T in the cycle its last lane issues.

Shared issue (revision B)
-------------------------

A pixel is a shared-issue candidate when req_trilinear is 1, both lanes are valid,
both pick the same half, and for each bank (pu, pv) of that half the two lanes have
the same bank word and texel select. These are formed after the wrap and the level
size rules of Texture addressing, from the corner coordinates. A candidate is an
identical pair when its two lanes also name the same lines, that is the same slot,
level and line coordinates for every bank.

==============  ===========================================================
item            rule
==============  ===========================================================
texel of bank   x = x0 if x0 mod 2 = pu, else x1. y = y0 if y0 mod 2 = pv,
(pu, pv)        else y1. This also names a texel for a bank that no corner
                uses.
bank word       {ly[0], lx[0], set, y[2:1]} of that texel, with lx = x >> 3,
                ly = y >> 3 and set as in doc/plan.rst (Bank word mapping)
texel select    x[2:1]
==============  ===========================================================

The sideband, slot, level, line base, wrap modes and the coordinates as sent are
not compared. On a level one texel wide, u = 0 and u = 5 both wrap to x = 0, so such
a pair is identical. A pair that differs only in its sidebands (0x0001 and 0x0002) is
identical, and each lane returns its own sideband. The two lanes of an identical pair
may use different banks and return different texels. On a level two texels wide with
clamp to edge, lane 0 at u = 0 and lane 1 at u = -1 form an identical pair, and lane 1
returns texel x = 0 for all its corners.

When both lanes of a candidate can issue in the same cycle, they issue together (a
shared issue), and the pixel leaves T in that cycle. Both lanes can issue only when
both hit, which a candidate on different lines never does, so only identical pairs
take a shared issue. The lanes of an identical pair hit in the same cycles, so each
identical pair takes exactly one shared issue. A candidate on different lines (two
textures whose levels share a tag entry, for example) is served as a collision pixel
of revision A: one lane issues alone and the other lane fetches its own lines and
replays. Only its req_ready differs from revision A.

Misses
------

A lane that misses requests its missing lines, chosen one per cycle in the order
lane 0 sub-arrays 0 to 3 then lane 1 (sub-array p = {ly[0], lx[0]}), and each line
once per pixel. A chosen line is always requested. A lane may have lines chosen when
it has not issued and one of these holds.

- The pixel is not a collision pixel (one valid lane, or two in different halves).
- The other lane has issued.
- It is lane 0, and lane 1 does not hit yet.

So in one half lane 0 fetches first, and a lane that hits always issues before the
other lane's first request. The pixel stays in T, its hit flags follow each victim
clear and tag write, and it issues when its lines have arrived.

An identical pair follows the same rule in revision B. Lane 0 requests each missing
line once, its tag write sets the hit flags of both lanes, and both lanes then take
one shared issue. Lane 1 of an identical pair never requests a line of its own. Lane
1 of a candidate on different lines requests its lines after lane 0 has issued, as in
revision A.

Latency
-------

A pixel accepted at edge a is in T at edge a + 2 and its response leaves at cycle
a + 6 when it needs no replay and nothing holds it.

=========================================================  ==========  ==========
case                                                       revision A  revision B
=========================================================  ==========  ==========
all lines hit, lanes in different halves, no hold          6           6
identical pair, all lines hit, no hold                     7           6
collision pixel that replays, alone                        7           7
collision pixels that replay, back to back                 7 to 9      7 to 9
identical pairs that hit, back to back                     7 to 9      6
hit that is not a collision pixel, held only by replays    8 at most   8 at most
identical pair that hits, held only by replays                         8 at most
=========================================================  ==========  ==========

For a pixel that misses, the first missing line is chosen at edge a + 3, its line
number is registered at a + 4, and it is offered on mem_req after edge a + 5, so it
can be taken at edge a + 6. Further lines follow one per edge while mem_req_ready is
high. When the last beat of the pixel's last line is taken at edge f, its lanes
issue at edge f + 2 and the response leaves at cycle f + 5. With one missing line, a
first beat l cycles after the request and no gaps, the latency is 18 + l. Each
further line adds 8 cycles when its beats follow without a gap. An identical pair
that misses also answers at cycle f + 5 in revision B, and at f + 6 in revision A,
where lane 1 replays at edge f + 3.

Throughput
----------

When the mip chain is aligned as below, a trilinear pixel's two levels differ in
level[0] and pick different halves, so trilinear traffic that hits returns eight
texels per cycle. Two bilinear pixels in one half always replay. This is the case for
two pixels of one texture and level, and a stream of them returns about four texels
per cycle.

Mip-chain alignment
-------------------

The half select reads line_base[39:19], so all levels of one texture must have their
line base inside one aligned block of 2^19 lines (128 MB). A chain placed across
such a boundary returns correct texels but replays its trilinear pixels.


Texture addressing
==================

The mode register of the slot gives log2w and log2h, each 0 to 12. Coordinates are
signed, and u + 1 and v + 1 are formed in 17 bits, so 32767 + 1 does not overflow.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - rule
   * - level size
     - width = 2^max(0, log2w - level), height = 2^max(0, log2h - level)
   * - corners
     - c0 = (u, v), c1 = (u+1, v), c2 = (u, v+1), c3 = (u+1, v+1)
   * - repeat (0)
     - t mod w
   * - mirrored repeat (1)
     - m = t mod 2w, then m if m < w, else 2w - 1 - m
   * - clamp to edge (2 and 3)
     - min(max(t, 0), w - 1)
   * - line coordinates
     - lx = x >> 3, ly = y >> 3
   * - line number
     - line_base + (ly << s) + lx modulo 2^40, with s = max(0, log2w - level - 3)
   * - texel in its line
     - (x mod 8, y mod 8), and fill beat r carries row y mod 8 = r

When two corners wrap onto the same texel, both get its value.


Line requests and fills
=======================

A line request is a transfer on mem_req_valid and mem_req_ready. mem_req_addr is
valid with mem_req_valid and holds its value between requests (0 after reset). A
presented request stays unchanged until it is taken, and only a core reset withdraws
it. mem_req_ready is used the same cycle, so the L1.5 port may raise it at any time,
before or after mem_req_valid, and may keep it high.

The L1.5 port answers each accepted request with eight fill beats, rows 0 to 7 in
order, one per mem_fill_valid cycle. Answers follow the order of the requests and
never interleave. Any gap between beats or between answers is allowed, and a beat
may come one cycle after its request at the earliest. There is no ready on fills,
because each beat is written into the banks the cycle after it arrives.

Requests are made per lane. A line needed by both lanes of one pixel in one half is
requested once, because the second lane waits for the first lane's fill and then
hits. When the two lanes are in different halves, each half requests its own copy.

A fill beat belongs to the oldest request that the port has taken and whose eighth
beat has not yet come. A request that is presented but not yet taken owns no beat. A
beat that arrives with no such request is ignored and counted in STRAY_FILL_COUNT.

L1.5 port rules
---------------

The L1.5 port shares rst_n with the block and has no reset of its own, because a
request that the port dropped alone would never be answered. It must keep these
rules.

- It discards every response to a request taken before a core reset, including beats
  already on their way, so that no such beat reaches mem_fill_valid after the reset
  has ended. Such a beat would otherwise be written as a beat of the first request
  after the reset.
- It holds mem_req_ready low during the reset, and afterwards until no beat of a
  request from before the reset can still arrive.
- It delivers the beats of each line in row order and the lines in request order.


Register ring
=============

The ring is a daisy chain with an input and an output register per node, clocked by
ring_clk. A frame is two words in consecutive ring cycles: a header with
ring_in_first high, then a data word with ring_in_first low.

===========  =======================================================
header bits  field
===========  =======================================================
[31:30]      kind: 0 write, 1 read, 2 reply, 3 reply
[29:22]      hop count
[21:8]       zero
[7:0]        register address
===========  =======================================================

Node behaviour
--------------

A node registers each word at its input and again at its output, so a word that
enters at ring cycle j leaves at ring cycle j + 1.

- A read or write with hop count above 0 leaves with the count decremented and its
  data word unchanged.
- A read or write with hop count 0 is performed here. It leaves as a reply header
  (kind 2, hop 0, same address) followed by the register's value, after the write
  for a write.
- A reply (kind 2 or 3) leaves unchanged whatever its count.
- A data word that does not follow its header in the next ring cycle is dropped, and
  so are all words after a ring reset until the next header.
- ring_out_first and ring_out_data are 0 whenever ring_out_valid is 0, except in the
  ring cycle in which a ring reset asserts, where they may still show the word that
  the reset cuts.

In a chain, a frame with hop count h is performed by the (h + 1)-th node, and the
later nodes pass its reply unchanged.

Registers
---------

=========  ==================  ======  =====  ============================================
address    name                access  reset  description
=========  ==================  ======  =====  ============================================
0x00-0x0F  MODE[slot]          rw      0      [3:0] log2 width, [7:4] log2 height, each
                                              saturates at 12 on write
0x10       CONTROL             rw      1      [0] count enable
0x11       INVALIDATE          w       0      a write starts an invalidate, reads 0
0x12       STATUS              r       2      [0] invalidate busy, [1] mode update busy
0x13       HIT_COUNT           rc      0      lanes issued with all lines hit at first
                                              probe
0x14       MISS_COUNT          rc      0      line requests taken
0x15       REPLAY_COUNT        rc      0      replays issued
0x16       STRAY_FILL_COUNT    rc      0      fill beats ignored
other      none                        0      reads 0, writes ignored
=========  ==================  ======  =====  ============================================

The counters are 32 bits and wrap. A read returns the ring-domain snapshot, and a
write of any value (rc) clears the core counter. The reply to a write carries the
register's value after the write, which is the saturated mode, CONTROL[0], or 0 for
INVALIDATE and the counters. A write to STATUS is ignored and its reply carries
STATUS. Bits that a register does not list read 0, and writes to them are ignored.

Mode updates and invalidate
---------------------------

A write to any mode register sends the whole mode set to the core, one slot at a
time in six ring cycles each. When the last slot has arrived, the core drops
req_ready, answers the pixels it has already accepted under the old set, and waits
for a cycle in which req_ready is low and the pipeline is empty: no pixel in any
stage or in the skid register, no line request offered and no line outstanding. In
that cycle it loads the new set and, at the edge that ends it, clears all tag valid
bits. No pixel is taken at that edge or the next, and req_ready is high again after
the next edge. A pixel without a valid lane does not hold the apply while it is in I
and R. An invalidate does the same without a new set. The ring does not wait, so the
write's reply returns at once.

STATUS[1] is set by a mode write and STATUS[0] by an invalidate write. Each is
cleared when the core's acknowledge for that transfer has come back to the ring
domain, which for an invalidate means that all tag valid bits have been cleared. A
mode write made while a set is in flight is sent in a second full set after it, and
STATUS[1] stays set until that one is applied. An INVALIDATE written while one is in
flight starts one more clear after it, and STATUS[0] stays set until that one is
done. With an idle pipeline the core loads a set 91 ring cycles after its first slot
is sent, which is one ring cycle after the write, and STATUS[1] reads 0 within 5 ring
cycles of the load.

A ring reset sets STATUS[1] as a mode write does, for the reset set. STATUS[1] is
also set while the core holds no set, as the ring domain sees it through a 2-flop
synchronizer, so it stays set from a core reset until the set sent again has been
applied. This holds also when the core reset cuts the set that follows a ring reset.

Counters
--------

The counters count these events in the core, while CONTROL[0] is 1 as seen by the
core through its synchronizer.

- HIT_COUNT: lanes that issue having hit at their first probe (0, 1 or 2 a cycle).
- MISS_COUNT: line requests taken by the L1.5 port.
- REPLAY_COUNT: second issues of a collision pixel.
- STRAY_FILL_COUNT: fill beats that arrive with no taken request outstanding.

A shared issue (revision B) issues two lanes and is no second issue. A warm identical
pair therefore adds 2 to HIT_COUNT in both revisions and 1 to REPLAY_COUNT in
revision A only. A cold one adds its line requests to MISS_COUNT in both, once per
line.

The increments are registered, so an event at edge e reaches its counter at e + 1.

The core copies all four into the ring-domain snapshot through a free-running
handshake, which completes every 6 ring cycles at 200 MHz and either core clock. A
counter read returns the snapshot, which is at most 9 ring cycles old, so it is exact
once the core has been idle that long. A clear written from the ring travels with the
next snapshot request and clears the core counter when that snapshot is taken. The
register reads 0 from the write until a snapshot taken after the clear has arrived,
and counts made in the core before that snapshot are lost.


Resets
======

Both domains follow the same rule. The reset pin clears a 2-flop synchronizer at
once, and the synchronizer releases two edges after the pin. For a reset event
(n, d), the domain's internal reset is high at edges n to n + d + 1, and the
domain's handshake outputs are forced low from the falling edge before edge n until
after edge n + d + 1. Every register of the domain takes its reset value at each of
those edges, except the core's acknowledges to the ring (see Core reset alone). No
port accepts a transfer while the logic behind it is in reset.

Core reset alone
----------------

- req_ready, tex_valid and mem_req_valid are low at edges n to n + d + 1. A pixel
  offered then is not taken, and no line request is taken.
- A pixel is answered only if its response is due by cycle n - 2. A response due at
  cycle n - 1 is suppressed, because tex_valid is forced low before the filter
  samples it, though the other tex\_ outputs show it in that cycle. Later ones are
  never sent, and the other tex\_ outputs are 0 from cycle n on.
- The skid buffer, pipeline, tags, miss controller and counters are cleared. Line
  requests in flight are forgotten, and the L1.5 port discards their responses.
- During the reset each acknowledge from the core to the ring (mode slot, invalidate
  and counter snapshot) keeps following its synchronized request. An acknowledge
  that is high stays high until the ring withdraws the request, and none rises.
  So one request is never acknowledged twice, the ring never takes an acknowledge
  raised for an earlier request, and the counter snapshot is never recaptured while
  the ring may be loading it. The rest of the core side of each handshake returns to
  idle.
- The core asks for the mode set again, and req_ready stays low until it has
  arrived. A mode set cut by the reset is not applied, and the ring sends the whole
  set again.
- An invalidate that the core had not acknowledged is applied after the reset,
  because the core sees its request again.
- The ring traffic and the ring registers other than STATUS[1] are not affected.
  Counter reads show 0 once a snapshot taken after the reset has arrived.

Ring reset alone
----------------

- ring_out_valid is low at ring cycles n - 1 to n + d + 1, so the words that entered
  the node at ring edges n - 2 to n + d are lost. After the release the node drops
  words until the next header, so a frame cut by the reset is lost whole. The first
  word that can be taken enters at ring edge n + d + 1.
- The ring registers take their reset values (all modes 0, CONTROL[0] = 1,
  snapshots 0), and STATUS[1] reads 1.
- The ring side then sends its reset mode set to the core. The core drains, loads
  it and clears all tag valid bits as for any mode update. A set cut by the ring
  reset is never applied, because the core applies a set only when slots 0 to 15
  have arrived in order.
- Until then the core keeps accepting and answering with the set it holds. Its
  counters are not cleared.
- An invalidate in flight when the ring reset asserts may or may not be applied.
  Software that needs it writes INVALIDATE again after the reset.

A header that enters in the first ring cycle that can be taken is performed
normally, and a pixel offered when req_ready first rises after a core reset is
taken normally.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - one line in both lanes, one half
     - One line request. Lane 0 fetches it, and lane 1 hits on its next probe.
   * - one line in both lanes, two halves
     - One request per half, both answered with the same data.
   * - two lanes on one set, one half
     - The lane that hits issues first. If both miss, lane 0 fetches and issues
       before lane 1 requests, so lane 1's fill may evict lane 0's line only after
       lane 0 has read it. Both lanes are answered.
   * - fill against a read on a bank
     - A lane can become all-hit through the other lane's fill of a shared line
       while that lane's next line is still being written into the same half. No
       lane issues into a half in the cycle a fill beat is written into it, and the
       lane issues in a later cycle.
   * - mode update or invalidate against traffic
     - Pixels taken before req_ready falls are answered under the old set. The
       update applies with the pipeline empty, and later pixels use the new set and
       find all lines invalid.
   * - mode write against a set in flight
     - The later set is sent in full after the current one, and the core applies
       each complete set in order. A slot written during a sequence may already
       travel in the current set, so until STATUS[1] reads 0 each slot may show its
       old or its new mode.
   * - counter clear against a snapshot
     - The clear reaches the core with the next snapshot request. The register
       reads 0 until a snapshot taken after the clear arrives.
   * - pixel offered as a core reset asserts
     - Not taken, because req_ready is forced low.
   * - line request offered as a core reset asserts
     - Not taken, because mem_req_valid is forced low.
   * - ring word at a ring reset
     - Dropped, with the rest of its frame.
   * - core reset alone
     - See Resets. Pixels without a response are dropped, the ring is unaffected.
   * - ring reset alone
     - See Resets. The core keeps its traffic until the reset mode set is applied.
   * - identical pair on lines that miss (revision B)
     - One line request per missing line, from lane 0. Both lanes issue together two
       edges after the last beat, and the response leaves at f + 5.
   * - identical pair against a fill beat into its half (revision B)
     - Does not happen, because both lanes need the same lines, so they hit only once
       the last of them is written. As a guard the pair waits in that cycle with both
       lanes.
   * - identical pair behind a pixel that replays (revision B)
     - It waits in F or the skid register like any pixel. req_ready drops for the
       replaying pixel only, and the pair issues in its first cycle in T if it hits.
   * - equal bank words on different lines (revision B)
     - For example two textures whose coarsest levels share a tag entry. The lanes
       cannot both hit, so they are served as a collision pixel of revision A, except
       that req_ready does not drop when the pixel enters T. Both lanes return their
       own texels.
   * - identical pair against invalidate or a mode update (revision B)
     - The pair is compared and answered under the mode set it was taken with, as
       any pixel. No pixel is in F or T when an update applies.
   * - identical pair at a core reset (revision B)
     - Dropped like any pixel without a response. The pair offered when req_ready
       first rises afterwards finds the tags empty and misses.
   * - new line base or new contents for a slot
     - Allowed only after an invalidate issued after the last pixel of the old
       binding has been answered, and once STATUS[0] reads 0. Otherwise the old
       texture's texels can be returned, because the tags do not hold the line base.
   * - chain of nodes
     - Replies pass the later nodes unchanged, and frames keep their order.


Verification conventions
========================

The bench and the model share these conventions, and the vectors in tests/cases/
rest on them.

Clock phases
------------

Rising edge n of clk is at T/2 + T n, where T is the core period (1176 ps at 850 MHz,
1052 ps at 950 MHz), and rising edge j of ring_clk at 1003 + 5000 j ps. Both clocks start
low. The two edges never coincide, because the offsets differ by 415 ps (at 1176 ps) or
477 ps (at 1052 ps), neither a multiple of gcd(T, 5000), which is 8 or 4. The ring's mode
words are loaded in the core at edge 408 after the resets at 1176 ps and at edge 455 at
1052 ps, so the two grades have vector sets of their own. The bench
acts at the falling edge of the clock concerned. It first drives that domain's reset
for the next rising edge, waits 1 ps, then reads the outputs and drives the other
inputs. Every test begins with a core reset (0, 10) and a ring reset (0, 3). Both
reset pins start high and are driven low at time 0, so the first assertion is an
edge.

Memory contents
---------------

Texel (x, y) of line L, with x and y from 0 to 7, is

    h = L[25:0] XOR {12'b0, L[39:26]}, texel = {h[25:0], y[2:0], x[2:0]}

so each texel carries its position in the line and a 26-bit hash of the line number.
Beat r of line L holds texel (x, r) at bits [32x+31:32x].

L1.5 responder
--------------

The bench's L1.5 port follows a list P of entries (ready delay d, latency l of at
least 1, gap g). Request number n uses P[n mod len(P)], and n counts every request
accepted since time 0, across core resets. The responder keeps w, the cycles that
the current request has been valid without acceptance, and last, the cycle of the
last scheduled beat (-1 at start).

- At a cycle e where rst_n is low, ready is 0, w is 0, every scheduled beat is
  dropped and last is -1.
- Otherwise ready = (w >= d(n)), whatever mem_req_valid is. When mem_req_valid and
  ready are both high, request n is accepted with address A, and its beats k = 0 to
  7 are scheduled at start + k (1 + g), with start = max(e + l, last + 1). last
  becomes the cycle of beat 7, n grows by 1 and w returns to 0. When mem_req_valid is
  high without ready, w grows by 1.
- At a cycle with a scheduled beat k of line A, mem_fill_valid is 1 and
  mem_fill_data is beat k of line A. Otherwise both are 0.

Request driver
--------------

Pixel k has an earliest cycle E(k). The driver offers it from cycle
max(E(k), a(k-1) + 1) on and holds it until it is accepted, through a core reset as
well. Between pixels req_valid is 0 and the fields are 0.

Vectors of each revision
------------------------

A bench run reads the vector files named by the plusarg +test, a comma-separated
list replayed one after the other, each from stopped clocks and asserted resets.
Revision A's files are tests/cases/NAME.hex and revision B's are
tests/cases/revb/NAME.hex, which the bench reads with +revision=B. Both are written by model/gen_cases.py from
the same scenario, so they carry the same pixels, ring input words, resets and
responder entries. They differ only in what is expected (responses, line requests,
ring output words) and in the end cycle. The 950 MHz set lies in the folder g950/ of each
(tests/cases/g950/NAME.hex, read as +test=g950/NAME with +period_ns=1.052), written by
``model/gen_cases.py --core-period-ps 1052 --folder g950``. Its measured streams are the same
pixels at the same cycles as in the 850 MHz set. At 1052 ps the written modes of
clamped_mixed arrive after its stream would begin, so that file alone resets the core once
more, one cycle before the stream, and the ring sends the modes again.

Each record is 512 bits, with its kind in bits [511:504] and a cycle in [503:472].
Revision B's files of the runs that measure the saving carry one more kind, which
revision A's bench does not read.

=========  ====================================================================
bits       measure record, kind 0x0A, cycle field 0
=========  ====================================================================
[31:0]     N, the pixels of the measured stream that take a shared issue
[63:32]    index of the stream's first pixel, counting pixel records from 0
[95:64]    index of its last pixel
[127:96]   revision A's cycles from the first pixel's acceptance to the last
           pixel's response
[159:128]  revision B's cycles for the same stream
=========  ====================================================================

Revision A's count equals the span of the same pixels in tests/cases/NAME.hex, which
revision A's bench checks response by response against revision A's RTL.
Revision B's bench measures the span on its own RTL and prints
(revision A's count less the measured span) / N as
``FIGURE cycles_saved_per_identical_pair`` (see doc/plan.rst, Measured saving).
