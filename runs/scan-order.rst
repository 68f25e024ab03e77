cts-08: scan order after the clock tree
=======================================

flow/scripts/scan_stitch.tcl orders the 16 chains at global placement, before any clock
tree exists. Chains 0 to 14 take the clk flops in 15 strips from west to east, each strip
from north to south, and chain 15 takes the ring_clk flops. The tree builder later
clusters the flops by place, not by strip, so a link joins flops on two different leaves
more often than not. Every such link whose capture leaf is clocked later than its launch
leaf needs hold padding. In flow-21 the post-tree repair inserted 2,959 hold buffers, and
1,389 of them drive an SI pin, directly or through other buffers.

Change
------

flow/scripts/scan_reorder.tcl runs in cts_post.tcl once the gated branches are balanced
and placed, before the constraints are read again and the repair starts. It is listed in
CTS_INPUTS, so the cts stamp follows it.

- Each chain keeps the flops that its strip gave it. The strips already hold the chains
  within 1.6% of each other and keep each chain in a band 12.5 um wide, so only the order
  changes.
- Arrivals are read on the built tree with placement parasitics, and each leaf (the net on
  the CLK pin) gets the mean of its flops.
- A chain starts at the flop nearest its scan_in port and stays on a leaf, nearest
  neighbour first, until that leaf is used up. It then moves to the leaf whose arrival is
  nearest, in steps of 5 ps, and within a step to a leaf clocked no later than the current
  one. Distance decides the rest.
- Only the SI pins and the scan_out buffer inputs are disconnected and connected again.
  Buffers that are left without a load are removed with their nets (80 in this run). The
  port buffers stay.
- The new links are repaired with the flow's repair_design and legalized, since the chains
  still end at the scan_out buffers in the northwest corner.
- RESULTS_DIR/scan_chains.txt is written again in the same format.

The first try (cts-08a) had no repair step after the new links. The buffers that
placement had put on the long wires to the scan_out ports went with the old order, and the
read-back of its 4_cts.odb showed 36 slew violations, among them::

  scan_out14_buffer/A                   320.00  732.54 -412.54 (VIOLATED)
  stage_output.x_texel[180]$_DFF_P_/QN  320.00  560.80 -240.80 (VIOLATED)

The second QN also drives logic, so the functional paths from that flop saw the slew too.
With repair_design after the new links (cts-08), the read-back shows no slew, capacitance
or fanout violation.

Run
---

We copied the release-1.0 build (flow-21) to a build folder of its own and ran
``make cts`` at 4 threads on its placement. Only the cts stage ran again, in 3 minutes.
The work tree held other uncommitted changes to cts_post.tcl and flow.mk, so the run used
an export of commit 0119a7f with only this change applied. The tool's lines::

  [INFO FLW-0116] Scan chain 0: 369 flops, 322 links within a leaf, 46 across leaves, 934.3 um of links
  [INFO FLW-0116] Scan chain 15: 364 flops, 332 links within a leaf, 31 across leaves, 1044.0 um of links
  [INFO FLW-0117] Scan chains: 5902 flops, 5102 links within a leaf, 784 across leaves, 18681.3 um of links, 80 buffers removed
  [INFO RSZ-0034] Found 23 slew violations.
  [INFO RSZ-0038] Inserted 66 buffers in 22 nets.
  [INFO RSZ-0046] Found 1068 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1900 hold buffers.

Results
-------

Both columns are at the clock-tree stage on placement parasitics. The hold buffers and
setup slack come from each run's 4_1_cts.log. Scan links were counted on each 4_cts.odb,
with the link length as the Manhattan distance from QN pin to SI pin between neighbours in
the list. The read-back slacks come from 4_cts.odb with 4_cts.sdc and both corners.

======================================  ===============  ===============
figure                                  flow-21          cts-08
======================================  ===============  ===============
hold endpoints before repair            1,935            1,068
hold buffers inserted                   2,959            1,900
hold buffers on scan links              1,389            177
links within a leaf                     1,919            5,102
links across leaves                     3,967            784
scan link length (um)                   26,402           18,681
setup WNS after repair (ps, log)        +5.0             +2.8
setup WNS, read-back (ps)               +5.05            +2.85
hold WNS, read-back (ps)                +6.69            +6.59
slew, capacitance, fanout violations    0                0
chain lengths (flops)                   364 to 370       364 to 370
clock-pin slew at TT (ps)               41.9             41.9
======================================  ===============  ===============

The scan-shift check passes on cts-08's 4_cts.odb with the new list::

  scan shift PASS: 16 chains of 369, 369, 369, 369, 370, 369, 369, 369, 369, 370, 369, 369, 369, 369, 370, 364 flops, 1.6% apart, 1296 shift steps

scripts/check_floorplan.py traces the same 16 chains on that database, with every scan
flop on a chain. The setup slack fell by 2.2 ps on the same path (mem_req_ready to
tags.entry_valid[99]). Its cells are the same, and the output slew of _50185_ rose from
67.9 to 77.9 ps at the same load, so we read it as a change of placement around that net.

What was not checked
--------------------

- cts-08 was not routed. The hold buffers that global route and the ECO stage add, and
  the routed setup, rest on the next full run.
- 1,723 hold buffers remain off the scan links, so the release-1.1 count of 1,200 is not
  met by this change alone.
- The arrivals take the worse of the slow and fast corners, while hold is judged at FF.
  The order of the leaves was not compared at the fast corner alone.
- scan_chains.txt now follows 4_cts.odb. The same folder's 3_place.odb keeps the old
  order, so a shift simulation of the placed database would need the placement's list.
- Revision B's ECO reads the list but was not run on cts-08.
