hold-baseline: hold-repair cells of the release-1.0 database
============================================================

We counted the hold-repair cells of revision A's final database from the release-1.0 run
(commit 0a616d2), which is byte-identical to flow-21's (SHA-1 of 6_final.odb
c95781e5...). The count is the baseline for the target of at most 1,200 hold-repair cells
in at most 114 um2. The database and its extracted 6_final.spef were copied into a build
folder of their own and read there::

  openroad -python -no_splash -exit scripts/hold_cells.py \
    /var/cache/enif_tc/holdcount/6_final.odb --spef /var/cache/enif_tc/holdcount/6_final.spef

scripts/hold_cells.py (``make hold-cells``) takes every instance named ``hold<N>`` as a
hold-repair cell, because repair_timing gives that name to every cell that it inserts for
hold, in the flow and in both ECOs. The database holds 3,120 such instances, all
BUFx2_ASAP7_75t_R. No other instance carries the pattern. The 12 other names with "hold" in
them are the flops ``cdc.hold_mode`` and ``cdc.hold_slot``.

How cells are classed
---------------------

Each cell is traced forward through buffers, inverters and other hold cells to the input
pins and output ports that it feeds, and back to the output pin or input port that drives it.
An endpoint pin is classed as follows:

- scan, an SI pin of a scan flop, also on a chain from a scan_in port,
- port, an output port, or any pin on a chain that starts at an input port,
- SRAM, an input pin of a fakeram_256x128 bank,
- other, flop D pins and logic inputs.

A cell that feeds endpoints of several classes is counted once, in the first of scan, port,
SRAM and other, so the classes add up to the total. That applies to 351 cells here. The
slack of a class is the median over its own endpoints of the worst hold slack to the pin,
or through it for a logic input, at the fast corner in func mode on the extracted wires.
The session reads both corners' Liberty as the flow does and constraints/enif_tc_func.sdc
with the clock tree marked as built, propagated clocks and OCV, as the ECO stage does.

Figures
-------

The check prints::

  FIGURE hold_cells 3120 FAIL (at most 1200)
  FIGURE hold_cells_area_um2 227.4 FAIL (at most 114)
  hold_cells FAIL: /var/cache/enif_tc/holdcount/6_final.odb, 0 of 2 figures met, failed: hold_cells hold_cells_area_um2

============  =======  ========  =========  =================  =====================================
class         cells    um2       endpoints  median FF hold ps  endpoints by kind
============  =======  ========  =========  =================  =====================================
scan paths    1,485    108.3     1,079      20.2               1,072 SI, 7 SI from scan_in ports
ports         1,179    85.9      492        18.8               492 flop D after input ports
SRAM inputs   341      24.9      600        26.3               600 write-data pins
other         115      8.4       313        25.9               137 flop D, 176 logic inputs
total         3,120    227.4
============  =======  ========  =========  =================  =====================================

=====================  =======  ========
master                 cells    um2
=====================  =======  ========
BUFx2_ASAP7_75t_R      3,120    227.4
=====================  =======  ========

The check fails the 1,200-cell and 114 um2 limits on this database, as expected. The count
is 2.6 times the target and the area 2.0 times. Every class keeps a median of 19 to 26 ps of
hold slack at FF, against a sign-off bar of 4 ps, so most of these cells delay paths that
the extracted wires do not need delayed. No output port is reached by a hold cell. Note
that no hold cell was found ahead of an SRAM address or enable pin, only write data.

The fault hold_flood (tests/faults/hold_flood.tcl) puts 1,201 hold-named buffers ahead of
flop D pins. On a copy of this database the check then gave 4,321 cells and 315.0 um2 and
failed on both figures. On a copy with one hold cell's output cut it failed with "hold900000
has no single driven output", even with the limits raised.

Not checked
-----------

- The [[fault]] entry was read by ``signoff validate`` only, and no ``signoff run`` was made.
  Its clean copy fails on this database, so the faults check can pass only once revision A
  meets the target.
- The median slack of revision B's database was not taken.
- The classes follow the netlist only. Which endpoint made the repair insert a given cell
  was not read from the repair itself.
