cts-09: bank clocks ahead of their registers
============================================

Each bank has a 50 ps setup and a 50 ps hold on every input at every corner (the typical-only
SRAM model), against a few picoseconds for a flop. In release 1.0 flow/scripts/cts_post.tcl
hung each bank's clock pin on the nearest ungated register leaf, so the bank clocked with,
or after, the registers that launch its write data and address. On flow-21's clock tree,
read with placement parasitics, the bank pins came 9 to 21 ps after the mean register at FF
and 15 to 33 ps after it at SS::

  bank clk FF 179.0 to 191.1 ps   register mean 170.0 ps
  bank clk SS 284.5 to 302.5 ps   register mean 269.4 ps

The write data then needs 58 ps (hold and uncertainty) plus the flow's margin after the bank
edge, and the hold-baseline count puts 341 hold buffers on bank inputs. The hold cells on
the write-data gates ahead of the banks count as other in that record.

The bank read path starts at the bank clock and had +626 ps at SS in flow-21, and the issue
loop into the bank enables +237 ps, so the banks can clock tens of picoseconds early.

Attempts
--------

Every attempt ran do-cts on flow-21's placement (3_place.odb of 0a616d2) at 4 threads, with
the delay cells of runs/scan-order.rst and the scan order of cts-08, then the TT clock-pin
check (cts_slew_tt.tcl, 45 ps on estimates) and, where it passed, global route. Arrivals were
read on 4_cts.odb with placement parasitics, one corner a session.

====  ===================================================  ==========================================
run   bank clock                                           result
====  ===================================================  ==========================================
09a   pin straight on the net above its leaf               TT slew 54.0 to 163.7 ps on 6 bank pins,
                                                           stage stopped (FLW-0071)
09b   BUFx12 fed two levels up, placed at the upper        FF arrival 158.1 to 185.9 ps (mean 170.2),
      buffer                                               buffer up to 55 um from the pin, TT slew
                                                           97.7 ps, stopped
09c   BUFx4 beside the leaf's buffer, fed from its input   TT slew 48.7 and 54.6 ps on bank 0, stopped
09d   BUFx12 beside the leaf's buffer, fed from its input  FF arrival 176.9 to 190.1 ps (mean 169.8),
                                                           TT slew 40.0 ps
09e   BUFx12 at the bank's clock pin, fed two levels up    FF arrival 151.8 to 159.1 ps (mean 167.2),
                                                           SS 243.0 to 253.0 ps (mean 265.1), TT slew
                                                           at most 29.2 ps on any pin
====  ===================================================  ==========================================

A bank clock pin loads its net with 25 fF, and the nets above a leaf are built for a few
buffer inputs, so a bank straight on such a net (09a) gets a slow edge at the end of a long
branch. A buffer of its own restores the edge, but beside the leaf's buffer (09c, 09d) it
adds as much delay as the leaf itself, and at the upper buffer (09b) its output wire runs up
to 55 um to the pin. In 09e the buffer sits at the pin, its input takes the longer wire on
the net two levels up, and the bank clocks 8 to 15 ps ahead of the mean register at FF.

Hold cells at global route, counted by scripts/hold_cells.py on 5_1_grt.odb (09e ran with
HB1xp67 as the only delay cell, see below)::

  09d  FIGURE hold_cells 1252 FAIL (at most 1200)   SRAM 151, other 434, ports 497, scan 170
  09e  FIGURE hold_cells 1112 PASS (at most 1200)   SRAM 3, other 154, ports 847, scan 108

=====================  ==========  ==========
class at global route  09d         09e
=====================  ==========  ==========
SRAM inputs            151         3
other                  434         154
ports                  497         847
scan paths             170         108
total                  1,252       1,112
area (um2)             127.7       64.9
delay cell             HB4xp67     HB1xp67
=====================  ==========  ==========

The SRAM-input class and the write-data gates in the other class no longer need hold cells.
09e went into the flow (commit 0925bc8).

Delay cell
----------

Hold repair takes one cell, the buffer with the most hold delay per area among those it may
use. With HB1xp67 to HB4xp67 free it takes HB4xp67 (41 ps at FF for 0.102 um2), and with
only HB1xp67 free it takes HB1xp67 (17 ps for 0.058 um2). The port endpoints of 09e needed
1.76 HB1xp67 each (847 cells for 480 endpoints), where 09d gave them one HB4xp67 each (497
cells for 508 endpoints). HB4xp67 gives the fewest cells, and the area limit of 114 um2
allows 1,117 of them, below the count of 1,200, so the flow frees all four delay cells and
repair takes HB4xp67.

Not checked
-----------

- 09e with HB4xp67 as the delay cell was not run at the clock-tree stage alone. The full
  run at 0925bc8 is its first.
- The figures are placement and global-route estimates. The routed skew, with the banks
  now the earliest clk sinks at SS, rests on the full run.
- 09a to 09c were stopped at the TT clock-pin check, so their hold counts were not read.
  The resizer's RSZ-0032 line gives the count of the last repair pass only, not the total,
  so every count here comes from the database.
