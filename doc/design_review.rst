=====================
Enif-TC design review
=====================

The plan was reviewed against the requirements by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Each row below is
a fault shown with its failing case, and the fix is now in the specification
(doc/plan.rst and doc/interface.rst). Rows R1 to R13 came from the plan. Rows R14 to
R19 are cases found later, while the interface, the models and the slot-by-slot mode
transfer were written. Rows R20 to R22 are faults of the clock-domain crossings under
a core reset, found on the frozen RTL.

Covering runs are bench runs of tb/enif_tc_tb.sv (smoke, workload, replay_sets, wrap,
misses, core_reset, core_reset_apply, core_reset_status, core_reset_counters,
ring_reset, ring, invalidate, mip, random), the Murphi models linefill and issue, and
the flow checks named in each row.

Rows E1 to E12 are revision B rows. Rows E1 to E5 came from reading the first plan of the ECO
against revision A's specification and RTL, with cycle figures from a small model of
stages A, F and T, and each was then worked through the reference model. Their bench
runs are clamped_hits, clamped_mixed and identical_pairs, whose vectors exist for
both revisions, and the revision B setting of the issue model.

Rows E6 to E12 came from a second review of the revision B specification, made with
only the requirements, the plan and the interface. Findings that depend on how
revision A is built were checked against the frozen RTL.

Rows H1 to H7 came from a review of the release 1.1 changes (scan order after the clock
tree, delay cells for hold repair, bank clocks ahead of their registers, the hold margin
and wire values), made with the requirements, the plan and the integration notes and
the records that they cite. H1 was shown not to fail when it was measured.

Rows S1 to S5 came from a review of the plan for the 950 MHz grade (one layout per revision on
release 1.2's footprint, signed off at 950 and 850 MHz), made with the requirements, the
released project, the plan and the locked limits, without running a flow. Rows S6 to S9 are
risks found while the grade was timed and closed, each shown by a run.

Rows O1 to O4 came from a review of the release 1.2 outline (the core at 52% of release
1.1's cell area), made with the requirements, the plan's floorplan and power grid, the
floorplan scripts and the locked limits. The reviewer recomputed the outline and rebuilt
the floorplan without logic (pins, banks, taps, stripes and grid) on both outlines.

.. list-table::
   :header-rows: 1
   :widths: 5 38 11 28 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
   * - R1
     - A half select that hashes level parity with the low line-base bits cannot
       keep trilinear levels apart. A 256x256 texture at line 0 puts level 1 at line
       0x400, so a hash that reads bit 10 sends levels 0 and 1 to one half, and each
       such pixel replays at four texels per cycle.
     - high, throughput
     - The half is level[0] XOR the parity of line_base[39:19], and the interface
       requires each mip chain to lie in one aligned block of 2^19 lines. Bilinear
       pairs of one texture and level always replay, as stated in the interface.
     - mip (aligned chain without replays, chain across the boundary with replays
       and correct texels), workload (peak_texels_per_cycle)
   * - R2
     - Two lanes in one half need lines of one set. Lane 0 needs (0, 0) and lane 1
       needs (8, 0), both sub-array 00, set 0. Each fill evicts the other lane's line,
       the re-probe misses again, and the pixel never completes.
     - high, hang
     - A per-lane issued flag at I. A lane whose lines hit issues before the other
       lane's requests go out, X holds its texels through the miss, issued lanes are
       left out of later probes and misses, and each missing line is requested once.
     - Murphi issue (no deadlock, all pixels answered), replay_sets (this pair)
   * - R3
     - A hit that is not replayed can take 9 cycles. Three colliding pixels followed
       by a clean hit put the hit into the skid buffer during a hold, and it leaves 9
       cycles after acceptance.
     - high, latency
     - req_ready drops for one cycle when the pixel entering T will replay.
     - workload (hit_latency_cycles over the whole run, at most 8), replay_sets
       (three collisions then a clean hit), Murphi issue (latency bound, and a
       negative run without the drop)
   * - R4
     - Tags alias beyond 4096 texels. The tag keeps lx[8:3], so on an 8192-wide level
       u = 0 and u = 4096 share sub-array, set and tag, and the second read returns
       the first line.
     - high, wrong texels
     - log2 width and height saturate at 12 when written, so levels run from 0 to 12
       and lines never alias.
     - wrap (mode written as 13 reads back 12, edges of a 4096-wide level)
   * - R5
     - A counter read returns the counts as they stood at the previous read. A
       snapshot handshake started by the read takes 15 to 20 ns, and the data word
       follows its header after 5 ns.
     - medium, stale status
     - The snapshot handshake runs continually. A counter read returns the snapshot,
       which is at most 9 ring cycles old, so it is exact once the core has been idle
       that long.
     - ring (counters against the model after traffic and an idle gap)
   * - R6
     - A stage held by its clock gate misses the synchronous reset. A reset during a
       miss leaves T holding a valid missing pixel, so after the reset a line request
       goes out and a response is sent for a pixel from before the reset. At power-on
       the gated stages stay unknown.
     - high, ghost response
     - The clock gate's test enable takes scan_en OR the synchronized core reset.
     - core_reset (reset during a miss), Murphi issue (negative run in which a held
       stage skips the reset), four-state reset simulation in Icarus
   * - R7
     - A ring reset that cuts a two-word frame misaligns the ring. The header is
       dropped in reset, and the data word is then read as a header with hop 0 and
       writes a random register here and garbles frames downstream.
     - high, wrong register writes
     - Frame-start bits ring_in_first and ring_out_first. After a reset a node drops
       words until it sees a header.
     - ring_reset (reset in the middle of a frame, then a read and a write in the
       first ring cycle after it)
   * - R8
     - A mode update leaves lines cached under the old sizes valid. Slot 2 changes
       from width 64 to 128, and (u = 0, v = 8) still hits the line at base + 8,
       where base + 16 is now right.
     - high, wrong texels
     - Applying a mode update clears all tag valid bits.
     - invalidate (a slot's size changed in mid-traffic)
   * - R9
     - req_ready can accept a pixel in the cycle the core reset asserts, because a
       synchronously reset flop still drives 1 until the next edge. That pixel is
       then lost.
     - high, reset rule, lost response
     - The handshake outputs pass one AND gate with the asynchronously asserted
       reset.
     - core_reset (reset asserted with req_valid high, no transfer taken in reset)
   * - R10
     - The bank row does not fit the planned width. 8 x 16.72 + 4 x 10 um plus a 30
       um west column is 203.8 um before the east column, against a 200 um core.
     - high, floorplan
     - The row takes 173.76 um and the columns get what the width leaves (10 um west
       and 4.16 um east on the 187.92 um core). The outline was fixed at RTL freeze
       from the routed cell area.
     - scripts/check_floorplan.py on the placed database in CI (make place-check):
       bank row, orientation, channels, halo, pin sides
   * - R11
     - A registered mem_req_ready sends a line request twice, so a second copy of
       line A fills the slot of line B, or never completes with a ready that follows
       valid by a cycle.
     - high, wrong texels or hang
     - mem_req_ready drives the advance logic directly, within its 556 ps inside
       budget.
     - misses (ready one cycle after valid, ready held high, long ready delays),
       Murphi linefill (negative run with a registered ready)
   * - R12
     - The 52% utilization read on the sign-off's utilisation_pct, which counts the
       macros in both terms, misses by about 21 points on the planned outline.
     - medium, target definition
     - Utilization is standard-cell area over core area less macros, measured by our
       own script. The outline was fixed at RTL freeze and is to join the locked
       limits.
     - scripts/measure.py (utilization over the core less macros) on the routed
       database, scripts/check_floorplan.py (outline) on the placed one
   * - R13
     - The issue-loop budget left out skew and clock derate (about 930 ps to an SRAM
       pin, not 1000), and the banks' address and control pins sit at the north end
       of each bank in R0, about 210 um from the scheduler.
     - medium, timing
     - Banks flipped north-south (MX or R180) so those pins face the south band.
       Budget restated in the plan.
     - signoff run --early on the placed database in CI (make early), and the
       sign-off timing group at the slow corner on the routed database
   * - R14
     - Rebinding a texture slot to a new line base returns the old texture's texels.
       The tag holds slot and level but not the line base, so lines of the old
       binding still hit.
     - high, wrong texels
     - A slot's line base or texture contents may change only after an invalidate
       issued after the last old pixel has completed. STATUS[0] shows when the
       invalidate is done.
     - invalidate
   * - R15
     - A ring reset alone leaves the core's mode copy undefined or torn, because a
       transfer cut by the reset can load half-written data.
     - high, wrong texels
     - After each ring reset the full reset mode set is sent to the core, slot by
       slot, and the core applies a set only when slots 0 to 15 have been staged in
       order. The ring-side hold register is outside the ring reset.
     - ring_reset
   * - R16
     - After a core reset, fill beats for requests from before the reset are stored
       as the line of the first new request.
     - high, wrong texels
     - Interface rule: the L1.5 port discards responses to requests from before a
       core reset and holds mem_req_ready low until none can still arrive. The
       bench's responder does so.
     - core_reset, Murphi linefill (negative runs with a port that raises ready while
       old beats are in flight, and with a port reset apart from the core)
   * - R17
     - A read reply can be taken by the next node. A reply header with hop 0 looks
       like a request for that node.
     - high, wrong register reads
     - Reply kinds pass each node unchanged, whatever their hop count.
     - ring (a reply frame entering the node passes unchanged)
   * - R18
     - A beat of a request taken before a short core reset, still on its way in the
       L1.5 port, arrives after the block has presented its first new request. The
       queue is written at presentation, so the beat is written as row 0 of that
       request before the port has taken it.
     - high, wrong texels, with a port that keeps old beats in flight
     - Interface rule: no beat of a request from before a core reset may reach the
       block after the reset. The block also writes a beat only into a request that
       the port has taken, in the RTL's fill write enable and in both models.
     - Murphi linefill (negative run that matches beats to presented requests). The
       bench's responder drops old beats, so a bench case needs a responder option
       that keeps them.
   * - R19
     - The mode set crosses slot by slot. A core reset in mid-handshake clears the
       core's acknowledge, and the ring can take the repeated acknowledge for its
       next slot. A second core reset soon after keeps the core from staging that
       slot, and the core then applies a set with one slot left from before.
     - high, wrong texels
     - During a core reset each acknowledge to the ring (mode, invalidate and
       counter snapshot) keeps following its synchronized request. One that is high
       stays high until the ring withdraws the request, and none rises, so no request
       is acknowledged twice. The core also applies a set only if slots 0 to 15 were
       staged in order since the last core reset. Any other sequence is acknowledged
       without an apply, and the ring sends the whole set again because modes_loaded
       still reads 0.
     - core_reset (two core resets 11 edges apart while a mode set crosses, with
       every slot's size shown afterwards, and a reset while slot 15 waits for the
       drain), core_reset_apply (a core reset just after an apply), ring_reset
       (resets while a mode set is in flight)
   * - R20
     - A core reset 1 to 5 core cycles after a mode set's apply clears slot 15's
       acknowledge, which the ring may already have taken, and the core acknowledges
       slot 15 again after the reset. The ring takes that acknowledge for slot 0 of
       its next sequence, and each later slot completes on the acknowledge of the
       slot before it. Slot 15 of the next set is withdrawn while it waits for the
       drain and is never applied. A write of MODE[3] from 0x33 (8x8) to 0x55 (32x32)
       8 to 24 ring cycles after the reset is lost, STATUS reads 0, and a pixel on
       slot 3 at u = v = -1 (repeat) returns texel (7, 7) of line base + 0, not
       (31, 31) of line base + 15.
     - high, wrong texels
     - The acknowledge rule of R19, so slot 15 is acknowledged once.
     - core_reset_apply (this case)
   * - R21
     - A core reset while a mode set crosses, for example 5 to 71 ring cycles after a
       ring reset while the reset set is sent, cuts the sequence. Once the cut
       sequence's slot 15 has been acknowledged, mode busy is 0, and STATUS reads 0
       for 2 to 4 ring cycles about 88 ring cycles after the core reset, while
       req_ready is still low and the set sent again is about 100 ring cycles away.
     - medium, wrong status
     - STATUS[1] is also set while modes_loaded, through its synchronizer in the ring
       domain, reads 0. It stays set from a core reset until the set sent again has
       been applied.
     - core_reset_status (this case)
   * - R22
     - A core reset clears the snapshot acknowledge, which the ring may already have
       taken. After the reset the core captures the counters into count_hold again
       while the ring loads count_hold on the acknowledge from before the reset, in
       simulation as little as 8 ps after it changed, which the crossing's
       set_max_delay of one core period allows. A counter read can then return a mix
       of old and new bits.
     - medium, wrong counter reads
     - The acknowledge rule of R19. count_hold is not captured again until the ring
       has withdrawn its request.
     - core_reset_counters (this case)
   * - E1
     - Revision B keeps revision A's req_ready drop for every pixel with both lanes in
       one half, and an identical pair is such a pixel. On 40 warm identical pairs back
       to back the last response comes 85 cycles after the first acceptance in revision
       A, and 84 in revision B with the drop kept, so one cycle is saved instead of 40.
     - high, the revision's purpose
     - The drop applies only to a collision pixel that is not an identical pair (the
       new T flag t_replay), which gives 45 cycles. Identical pairs keep t_collide for
       the miss order, because a pair cleared of it lets lane 1 request the same line
       again, and the tail of that answer is written into the next pixel's set under
       its key. With the drop lifted the counted hit latency stays at 8 or less.
     - identical_pairs (40 pairs back to back, 85 and 45 cycles), model/selftest.py
       (4,725 streams with identical pairs, longest counted hit 8), Murphi issue in
       revision B (negative runs BUG_SHARE_CLEARS_COLLIDE and BUG_NO_READY_DROP)
   * - E2
     - "Exactly one cycle per identical pair" has no measure. Per response the latency
       falls by 1 to 3 cycles, and 40 pairs offered every other cycle save 3 cycles in
       all, so no per-response or unsaturated figure gives exactly 1.
     - medium, acceptance figure
     - cycles_saved_per_identical_pair is the span from the first acceptance to the last
       response of a saturated stream, revision A less revision B, over its N identical
       pairs. Revision B's vectors carry both spans in a measure record.
     - clamped_hits (400 pairs, 805 and 405 cycles), clamped_mixed (314 pairs among
       600 pixels with misses and replays, 21,384 and 21,070 cycles), both exactly 1
       in the reference model
   * - E3
     - "Identical" is not defined. F holds about 193 derived bits a lane, and comparing
       them all costs about 260 cells. A compare of the request fields needs two more
       flops, and it disagrees with the banks. A pair on a level one texel wide with
       u = 0 and u = 5 reads one texel, and a pair equal but for its sidebands (0x0001,
       0x0002) shares or replays depending on whether the sideband is compared.
     - medium, function and size
     - The compare takes what the issue uses: trilinear, both lanes valid, one half, and
       equal bank words and texel selects of all four banks at F, without the sideband.
       Both lanes must also hit in the cycle of the shared issue. The flow's synthesis
       maps it to 27 cells and one flop, and both cases above share.
     - identical_pairs (both cases, cold and warm, warm answers after 7 cycles in
       revision A and 6 in revision B, each lane with its own sideband)
   * - E4
     - The interface and the models describe revision A only. A warm identical pair
       taken at cycle 0 answers at 7 in the latency table and at 6 in revision B, and
       REPLAY_COUNT and HIT_COUNT depend on how the shared issue is built.
     - medium, specification
     - doc/interface.rst gives revision B its own issue rule, ready rule, latency rows
       and counter rule (a shared issue adds 2 to HIT_COUNT and nothing to
       REPLAY_COUNT). The Python model and the issue Murphi model take the revision as a
       setting.
     - all fourteen runs with revision B vectors (tests/cases/revb), Murphi issue in
       both revisions
   * - E5
     - The frozen check cannot keep the clock tree as it stands, because its
       clock_tree item compares the sinks of every leaf and the new flop is a new sink.
       No keep item covers macros or the power grid alone.
     - medium, sign-off configuration
     - Revision B keeps ports, pins, pin_order, outline and clock_tree, with an except
       entry for the new flop. A small own check compares macro origins and
       orientations and the supply-net shapes with revision A's database.
     - the frozen check of revision B's sign-off, and the own check with a fault case
       that moves a macro (neither has run yet)
   * - E6
     - A measured stream that starts while earlier pixels are still in the pipeline
       puts their replay cycles into revision A's span. One warm identical pair ahead
       of 400 measured pairs back to back gives 1.0025 instead of 1.
     - medium, acceptance figure
     - The measured stream starts with the pipeline empty. Its first pixel is offered
       after the previous response and after every line request has been answered,
       and clamped_hits drains after warming its clamp levels.
     - clamped_hits on revision B's RTL (exactly 1, 805 and 405 cycles)
   * - E7
     - A shared issue returns wrong texels if X has one half select for both lanes, or
       if an issue reads only the banks that the issuing lane's corners use. Lane 0 at
       u = 0 and lane 1 at u = -1 on a level two texels wide with clamp to edge compare
       equal, and lane 0's corners c1 and c3 come from bank (1, 0), which lane 1 does
       not use.
     - low as built, high for a datapath built either way
     - The frozen RTL has a half select and corner banks per lane at X, and every issue
       reads all four banks of its half at the issuing lane's words. The plan now
       states both. The other uses of t_collide (replay count, fetch order) are
       unchanged.
     - identical_pairs (36 such pairs on levels of 2x1 and 4x1 texels, at the west
       and east edges, both lane orders, cold, warm and four back to back, each with
       a shared issue in the reference model)
   * - E8
     - The compare alone does not make two lanes the same. Lanes of two textures whose
       small levels share a tag entry pass it, yet lane 0 fetches and issues alone and
       lane 1 then requests its own line and replays, against the rule that lane 1
       never requests a line. Counting such pixels in N lowers the saving figure.
     - medium, specification
     - The compare gives a shared-issue candidate. An identical pair is a candidate
       whose lanes name the same lines, and only identical pairs take a shared issue.
       N counts the pixels that take a shared issue.
     - identical_pairs (equal bank words on two textures' lines of one tag entry,
       cold and with either line warm), clamped_mixed
   * - E9
     - The timing of the added logic was wrong. Five levels at the issue loop's rate
       take about 346 ps, not 250, and f_replay does not arrive 400 ps ahead of
       advance. The path from f_replay into the req_ready flop had no budget.
     - low, timing
     - The plan now starts from flow-16's routed paths. f_collide is formed 948 ps and
       advance 1,063 ps after the clock edge, f_collide reaches the req_ready flop
       with +377.6 ps, and the worst path into that flop, through advance, has
       +207.9 ps. f_replay is one level deeper than f_collide, about 100 ps ahead of
       advance.
     - timing of flow-16's routed database at the slow corner with the sign-off's
       parasitics, then revision B's sign-off (not run yet)
   * - E10
     - The hold statement left out the two scan links that the new flop adds on its
       leaf (t_collide to t_replay, t_replay to the next flop), which have no gate
       between the flops.
     - low, hold
     - Both links are named in the plan, and the ECO's hold repair on extracted
       parasitics must cover them.
     - revision B's sign-off and scan shift simulation (not run yet)
   * - E11
     - The 8-set word widths read as if they were for 64x256 banks, whose word is 6
       bits and whose select is 3, not 7 and 2.
     - low, documentation
     - With 8 sets the RTL keeps the 256x128 banks and uses half their words, so 7
       and 2 hold for it. The plan gives both layouts, 9 bits a bank either way.
     - none needed, revision B was not synthesized with 8 sets
   * - E12
     - If the issue decision were copied per consumer group, each copy with a
       t_collide term, t_replay would have to feed every copy and the ECO could split
       up to four gates instead of one.
     - low, ECO size
     - The frozen RTL has one t_collide flop and no copies. In synthesis t_collide
       drives three cells in revision A, and in revision B t_replay drives the one
       issue gate that t_collide drove.
     - the flow's synthesis of both revisions
   * - H1
     - Port hold is signed off against a reference register chosen near the mean
       arrival, not against the mean itself. If the timer took that register's late
       arrival for the min paths, input hold would read 10 ps better in the sign-off
       than under the port contract at FF, and the fill inputs (+5.6 ps) would miss.
     - none, measured
     - Measured on flow-21 at FF, the project's constraints give the inputs less hold
       slack than the hand-off SDC, which counts from the mean: request +12.4 against
       +22.3 ps, fill +5.6 against +15.6 ps, ring +13.5 against +18.2 ps, scan_in +6.4
       against +16.4 ps. The sign-off is the stricter of the two.
     - sign-off hold at FF, and make handoff's port-slack comparison
   * - H2
     - The block was held to the whole 2% of IR drop while the integration notes gave
       the top level up to 1.5%. At 0.51% in the block the sum is 2.01%, and nothing
       kept the block under 0.5%.
     - medium, power
     - The block's share is 0.6% and the top level's 1.4% (doc/integration.rst). The
       sign-off refuses a tighter ir_drop_pct beside the locked 2%, so the share is
       held by reading the sign-off's figure at each hand-off.
     - sign-off ir figure (flow-22 0.58%)
   * - H3
     - HB4xp67 takes 80 to 104 ps at SS. A hold cell on a path with less setup slack
       than that (mem_req_ready into the advance logic had +12.3 ps) would turn a hold
       repair into a setup miss.
     - medium, timing
     - Hold repair inserts only where the setup slack covers the hold it lacks, and
       the routed block is checked for setup through every hold cell.
     - flow-22 at SS on its extraction, the least setup slack through any of its 694
       hold cells is +225.9 ps; sign-off setup +16.0 ps
   * - H4
     - The 7 ps margin was derived from the placement estimate alone, on release 1.0's
       database and a draft of the wire values, but it serves the global-route repair
       too.
     - medium, verification
     - Both estimates were compared with the extraction on flow-22 with the flow's wire
       values (rc-02): p95 optimism 4.6 ps for placement and 4.5 ps for global route.
     - runs/wire-estimates.rst (rc-02)
   * - H5
     - The plan said the count of hold cells binds before their area. With HB4xp67 at
       0.102 um2, 1,200 cells take 122 um2, over the 114 um2 limit.
     - low, documentation
     - The plan gives 1,117 HB4xp67 as the area limit's count.
     - scripts/hold_cells.py checks both limits (flow-22 694 cells, 70.8 um2)
   * - H6
     - The tree stage's 45 ps clock-pin estimate was set against the old clock wire
       values, and the fitted M5 values lower the estimate by about 7%, so 45 ps may
       stand for more than 60 ps extracted.
     - low, clock
     - The stage check stays at 45 ps. The sign-off measures the pins on extracted
       wires.
     - sign-off clocks (flow-22 35.6 ps at TT, stage estimate 29.2 ps)
   * - H7
     - The integration notes gave the chains as 364 to 369 flops and a load as 369
       shift cycles, while three clk chains hold 370 flops.
     - low, documentation
     - The notes take the lengths from the scan-shift check of each revision.
     - make scan-shift, own-checks-revb
   * - O1
     - On the 186.192 um core the M7 straps, 10.8 um apart from a 2.7 um offset, make 17
       pairs where the old core had 18. The last VDD strap ends at x 178.6 and the core
       at 188.4, so the east 9.7 um (the east column, the last bank's east side, stage O)
       has no M7 pin, against an IR margin of 0.01 points.
     - high, power
     - pdn.tcl fits as many pairs as the width holds and centres them (18 pairs, 0.672 um
       from each edge). M5 straps are also at 2.7 um, after flow-23's worst drop sat on
       the M1 rails at a channel's edge.
     - sign-off ir (flow-23 0.590% with 17 pairs; flow-25 and the release run)
   * - O2
     - The scheduler stripes moved 1.728 um west while the tap columns stayed. Four tap
       columns now fall inside stripes, and the stripes opened their whole width in every
       row that holds a tap, so placement could fill the area to 45.3%, past the 45%
       limit.
     - medium, revision B room
     - In a tap's row the stripe is blocked beside the tap. The highest reachable
       density is then 42.0%.
     - check_floorplan.py scheduler keep-out on the placed and routed databases
   * - O3
     - The aspect check passed a core within one row of the width over 1.6, so 3,440
       sites by 431 rows (1.5963:1, 8 sites short) passed, and the west column, a fixed
       8.272 um, would then have left the east column 32 sites of rows.
     - low, check
     - The check holds the width within one site of 1.6 times the height, and the west
       column is derived from the core width.
     - check_floorplan.py aspect ratio
   * - O4
     - The plan's RTL freeze section, the README and the integration notes still gave the
       old outline and the 23,410 um2 limit.
     - low, documentation
     - All three give the release 1.2 outline.
     - reading; sign-off goals (die_area_um2 at most 23,010)
   * - S1
     - The vectors were made at a 1176 ps core clock, fixed in the model, the generator and the
       scenarios. The ring's mode words reach the core 408 cycles after a reset at 1.176 ns and
       456 at 1.052 ns, so the bench at 1.052 ns would see every ring-timed response late, and
       at 1.176 ns its period is 11.8% off the 950 MHz constraints.
     - high, bench and power
     - The model and the generator take the core period. A second vector set at 1052 ps is read
       by test names with a folder (g950/), and revision B's measured streams are the same
       pixels at the same cycles in both sets. The RTL loads the mode words at core edge 408
       at 1.176 ns and 455 at 1.052 ns. At 1.052 ns the written modes of clamped_mixed arrive
       after its stream would start, so that file alone resets the core one cycle before the
       stream, which then starts under the right modes at the same cycle.
     - bench of both revisions at both grades (enif_tc, enif_tc_950, enif_tc_revb,
       enif_tc_revb_950)
   * - S2
     - The utilization window is an area cap that the plan did not state. 52.5% of
       21,667 - 11,236 um2 is 5,476 um2, and release 1.2 used 5,456 and 5,461 um2, so 15 to
       20 um2 remain for all speed work.
     - high, target missed late
     - The plan states the budget (revision A at most 5,470 um2 by measure.py) and closes the
       grade by threshold-voltage swaps, which keep each cell's footprint, before any repair
       can upsize or buffer.
     - utilization at placement, global route and on the final database (flow-27)
   * - S3
     - 4 mW per bank is the specification's figure at 850 MHz. At 950 MHz the banks switch
       11.8% faster (4.47 mW), so power and IR drop would be understated.
     - medium, power and IR
     - 4.47 mW per bank in the 950 MHz limits.
     - power and IR drop of the 950 MHz sign-off
   * - S4
     - The pending row that the locked bench allows covers every configuration, so the 850 MHz
       grade could ship with open items.
     - medium, release bar
     - Pending rows are only for the 950 MHz configurations, and the 850 MHz ones list nothing.
     - release run with both 850 MHz sign-offs at SIGNOFF PASS
   * - S5
     - The 850 MHz sign-off proves nothing new if it reads the 950 MHz constraints, since the
       limits bound period and crossing delay only from above.
     - medium, 850 MHz grade unchecked
     - The 850 MHz configurations keep release 1.2's constraints and design JSON at 1.176 ns,
       and the 950 MHz ones have their own files.
     - both sign-offs of each revision in the release run
   * - S6
     - The flow's own SDC leaves scan_en free so that hold repair sees the shift paths. At
       1.052 ns its fanout to every scan enable failed setup by up to 111.7 ps at global route
       on release 1.2, and repair would have sized that tree for a clock it never runs at.
     - medium, area
     - The flow SDC gives scan_en nine core periods (a multicycle with its written reason).
       The sign-off keeps timing it at 100 MHz in shift mode and holds it by case analysis in
       func.
     - shift-mode timing of both sign-offs; CI's check of the flow SDC (ci_checks_flow)
   * - S7
     - A faster cell on a setup path also shortens its hold paths, so swaps after the tree eat
       the hold margin and the hold-cell budget (1,200 cells in 114 um2).
     - medium, hold
     - Swaps come before each hold repair (after placement, after the tree and in the ECO
       stage), and hold cells are counted at the clock tree and on the final database.
     - hold at FF and hold_cells.py (flow-27)
   * - S8
     - Global route reads the worst paths optimistic. On release 1.2 the worst endpoint was
       -113.2 ps at global route and -136.0 ps extracted at 1.052 ns, from a wide resistive
       net after the skid select and the clock root's non-default rule.
     - medium, setup at sign-off
     - The ECO stage swaps and repairs on the extraction with a 13 ps margin, and global route
       keeps 15 ps.
     - runs/wire-estimates.rst (rc-03); sign-off setup at 950 MHz
   * - S9
     - With several corners in one session a timing view takes the slow delays at the fast
       corner. Writing both grades in one session would add the same risk between grades.
     - medium, hand-off
     - Each corner and each grade gets its own session for its timing model and its routed
       slacks.
     - make handoff (handoff checks per corner, grade and mode)
