flow-22: revision A with the hold repair taken back at its causes
=================================================================

``make signoff`` on a clean checkout of 0925bc8, with build/ linked to an empty folder, on 8
flow threads and 8 sign-off threads. It is the first full run with the four changes of
release 1.1: the wire values of rc-01 with a 7 ps hold margin, the RVT delay cells for hold
repair, the scan order after the clock tree (cts-08) and the bank clock buffers (cts-09e).

Stage times
-----------

=====================  =========  =====================================================
stage                  minutes    notes
=====================  =========  =====================================================
synthesis              1.2        37,695 cells, the same netlist as flow-21
floorplan, placement   3.8
clock tree             2.7        5,116 of 5,886 scan links within a leaf (FLW-0117)
global route           2.4        no overflow, 26.0% usage (flow-21 27.4%)
detailed route         23.0       14,855, 1,933, 1,354, 38, 7, 3, 3, 0 violations
ECO stage              13.4       extraction apart, repair, route of touched nets
fill, final, GDS       1.9
=====================  =========  =====================================================

Hold-repair cells
-----------------

Counted by scripts/hold_cells.py on each stage's database. Every cell is an HB4xp67_ASAP7_75t_R,
and no HB cell in the database carries another name, so no other repair used the delay
cells.

======================  =========  ===========  ==========  ===========  =========  =========
database                cells      area (um2)   scan        ports        SRAM       other
======================  =========  ===========  ==========  ===========  =========  =========
4_cts.odb               666        68.0         83          472          2          109
5_1_grt.odb             687        70.1         91          481          2          113
6_final.odb             694        70.8
flow-21 6_final.odb     3,120      227.4        1,485       1,179        341        115
======================  =========  ===========  ==========  ===========  =========  =========

The ECO stage counted 11 of the 687 cells as spare on the extracted wires (they stay, as in
release 1.0) and added 7 for hold on the extraction. Its table::

  figure                         before after repair
  setup, slow (ps)                 16.4       16.4
  hold, fast (ps)                   2.1        4.1
  slew pins, slow                     2          0
  cells added                                   11
  cells resized                                  1

The ports now hold 68% of the hold cells, one HB4xp67 for each input register whose data
comes straight from its port buffer. At SS on the extraction, the least setup slack through
any hold cell is +225.9 ps, so none of them sits on a path that the SS delay of the cell
(80 to 104 ps) could break.

Sign-off
--------

``signoff run signoff/enif_tc.toml -j 8`` in ``make signoff``::

  SIGNOFF FAIL enif_tc (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

The record check compares the figures with runs/signoff.csv, which still held release 1.0's
cell area (5,464 um2) and wire length (356,940 um), each beyond its tolerance::

  cell_area_um2   5299.8, recorded as 5464 (within 109)
  wire_length_um  3.3766e+05, recorded as 3.5694e+05 (within 7.14e+03)

``signoff run signoff/enif_tc.toml --record -j 4 --out build/signoff_record_a`` on the same
database then gave SIGNOFF PASS (29 passed, record not applicable while recording) and wrote
runs/signoff.csv. Every other check passed in the first run, faults among them with the new
hold_flood fault.

==============================  ==================  ==================
figure                          flow-22             flow-21
==============================  ==================  ==================
setup slack, func, SS           +16.0 ps            +12.0 ps
hold slack, func, FF            +4.1 ps             +4.5 ps
clock-pin slew at TT            35.6 ps (limit 60)  38.3 ps
skew, sign-off                  50.9 ps             52.3 ps
port skew                       29.9 ps             21.2 ps
IR drop                         0.58% (4.1 mV)      0.51% (3.5 mV)
power on the workload           63.13 mW            63.3 mW
standard-cell area              5,299.8 um2         5,464 um2
cells placed                    38,665              41,124
wire length                     337,659 um          356,940 um
router violations, DRC          0, 0                0, 0
==============================  ==================  ==================

Power and IR drop are estimates, since they rest on the 4 mW taken for each bank.

Own checks
----------

``make own-checks`` passed: scan shift through 16 chains (369 to 370 flops on clk, 364 on
ring_clk), the four-state reset check, utilization 50.1%, SLVT 7.8% of cells, 8 of 8 SRAM
clock pins on clk, skew 66.6 ps and latest clk register 289.0 ps (earliest 222.4, mean
256.8) at SS on 6_final.spef, hold cells 694 in 70.8 um2, and the floorplan check (21 of 21).

The own skew figure counts the banks with the registers, and the banks are now the earliest
clk sinks at SS, so it rose from 47.5 to 66.6 ps while the sign-off's skew, between
registers that share paths, fell from 52.3 to 50.9 ps. Utilization is 1.9 points under the
52% target, because the hold cells take 157 um2 less than in flow-21. Nothing was added to
fill it.

Release run
-----------

The release run of release 1.1, ``make signoff`` and then ``make handoff`` from a clean
checkout of 9f3a85f (runs/signoff.csv recorded from this run's databases, flow inputs
unchanged since 0925bc8), took 87 and 9 minutes. It built revision A's 6_final.odb and
6_final.v byte for byte as flow-22's (SHA-1 44110cf9 and 580f7266), and its sign-off gave::

  SIGNOFF PASS enif_tc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with the own checks passing. ``signoff run --release`` on its build also gave SIGNOFF PASS.
Its hand-off wrote the same netlist, LEF and Liberty files byte for byte as flow-22's.
