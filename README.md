# Enif-TC

Enif-TC is the dual-port mip-pair texel cache of a GPU shader core's texture unit. Each core clock it takes one
trilinear pixel (two level-requests) or two bilinear pixels from the texture address unit and returns the 2x2
footprint of each, eight RGBA8 texels, to the filter. It holds 32 KB in eight 256x128 SRAM banks, split into two
halves and interleaved by texel-coordinate parity, with coordinate-and-level tags in flops. Misses block and fetch
256-byte lines from the L1.5 port. A daisy-chained register ring on its own 200 MHz clock carries the texture modes,
invalidate and counters. The block is closed flat in ASAP7 at 850 MHz (1176 ps) with OpenROAD-flow-scripts and our
own floorplan, power grid, scan, clock-tree and repair hooks. The specification is doc/plan.rst, the ports and cycle
rules are in doc/interface.rst.

![Enif-TC, routed: eight banks in a row on the north edge, the logic in the south band](doc/images/enif_tc.png)

## Status

Release 1.1. Both revisions are signed off: `signoff run` gives **SIGNOFF PASS** for
enif_tc (revision A) and for enif_tc_revb (revision B), with sign-off command 1.6d, and every
own check passes on both. Release 1.1 takes the hold repair back at its causes, and revision
A now carries 694 hold-repair cells in 70.8 um2 against release 1.0's 3,120 in 227.4 um2.

The figures below come from the release run: `make signoff` and then `make handoff` on a
clean checkout of commit 9f3a85f, with build/ linked to an empty folder, at 8 flow threads.
`make signoff` built revision A from synthesis to GDS, signed it off, ran the own checks,
built revision B by its ECO on revision A's routed database, and signed that off, in
87 minutes, and both sign-offs gave SIGNOFF PASS. `signoff run --release` on that
build gives SIGNOFF PASS for both as well, with the release bars. Its databases are byte-identical to those of
flow-22 and revb-b4 (SHA-1 of 6_final.odb and 6_final.v), the first full run of release 1.1
at 0925bc8, so those run records hold its figures. The flow's inputs did not change between
the two commits, and commits after 9f3a85f change only documents and records.

| item | state |
|---|---|
| RTL, bench, reference model, Murphi models | closed for both revisions, unchanged since release 1.0: 12 bench runs each against the cycle-exact model; coverage 100% of lines and branches; mutants pass with one survivor argued unreachable (runs/revb-function.rst); the testbench is locked |
| Constraints by mode, flow to placement, CI | closed: `.ci/run` passes from a clean checkout (function checks of both revisions, flow through placement, early sign-off) |
| Hold repair | closed: delay cells (HB1xp67 to HB4xp67, RVT) for hold repair only, wire values fitted to the sign-off extraction with a 7 ps margin (runs/wire-estimates.rst), scan chains ordered after the clock tree (runs/scan-order.rst), bank clocks ahead of their registers (runs/cts-09.rst); the count by endpoint class is an own check (scripts/hold_cells.py) |
| Clock tree | closed: gates fed from the trunk, far registers on leaves of their own, a buffer at each bank's clock pin, clock-pin slew at TT checked at the tree stage |
| ECO stage on the routed database | closed: `make eco` extracts in a session of its own, repairs slew, setup and hold on that extraction and routes only the touched nets |
| Revision A | release run (= flow-22): SIGNOFF PASS, 30 checks passed (frozen, antenna, rebuilt and levels have nothing to judge); own checks pass, the floorplan check on the final database among them |
| Revision B | release run (= revb-b4): SIGNOFF PASS, 31 checks passed (antenna, rebuilt and levels have nothing to judge); the ECO scripts of release 1.0 ran unchanged; own checks pass, macros and supply shapes unchanged |
| Hand-off views | built for both revisions by the release run's `make handoff` in build/handoff/a and b (9 minutes), with one SPEF for all corners (the kit has one RC corner) and Liberty and SDC per corner; views are built, not committed |

What is not done or rests on estimates:

- Timing through the banks rests on their typical-only Liberty (derated by 10%), so those
  slacks, power and IR drop are estimates.
- Utilization is 50.1%, 1.9 points under the 52% target. The hold cells take 157 um2 less
  than in release 1.0, and nothing was added to fill the room.
- The own skew figure (scripts/measure.py) counts the banks with the registers. The banks
  now clock ahead of the registers on purpose, so it rose from 47.5 to 66.6 ps (limit 80),
  while the sign-off's skew fell from 52.3 to 50.9 ps.
- The block's share of the IR-drop budget is 0.6% (doc/integration.rst). The sign-off's
  limit file holds it to 2%, and the sign-off command refuses a tighter figure beside the
  locked one, so the share is held by reading the figure (0.58%), not by a check.
- 11 of the 694 hold cells are counted spare on the extracted wires and stay, because
  removing buffers crashed OpenROAD in release 1.0 (runs/eco-stage.rst).
- One mutant, which no stimulus can reach, survives in each revision's mutants run (96.7%
  killed): victim_line bit 1 stuck at 0 in lane 0's hit flag (runs/revb-function.rst).

## Releases

| version | release run at | what changed |
|---|---|---|
| 1.0 | 0a616d2 | both revisions signed off; hold repair with 3,120 BUFx2 in 227.4 um2 |
| 1.1 | 9f3a85f | hold repair at its causes: 694 HB4xp67 in 70.8 um2, setup +16.0 ps, power 63.13 mW, standard-cell area 5,300 um2; one SPEF in the hand-off; floorplan and hold-cell checks in the own checks of both revisions |

## Targets and results

Release 1.0's figures (flow-21 and revb-b3) are given for comparison.

| target | specification | revision A, release 1.1 | revision B, release 1.1 | release 1.0, A / B |
|---|---|---|---|---|
| core clock, setup | 1176 ps at SS, 0.63 V, 100 C, 30 ps uncertainty, 5% OCV; release goal at least +10 ps | +16.0 ps | +12.7 ps | +12.0 / +12.6 ps |
| core clock, hold | 8 ps uncertainty, FF; release goal at least +4 ps | +4.1 ps | +4.1 ps | +4.5 / +4.1 ps |
| hold-repair cells | at most 1,200 in at most 114 um2 (revision A) | 694 in 70.8 um2 | 694 in 70.8 um2 | 3,120 in 227.4 um2 |
| ring clock | 5 ns, asynchronous; crossings bounded at 1.176 ns | crossings pass, worst +315.7 ps | crossings pass | +301.2 ps |
| shift mode | 100 MHz, 16 chains (15 clk, 1 ring_clk) within 10% | 369 to 370 and 364 flops, 1.6% apart | 369 to 370 and 364 flops, 1.6% apart | 364 to 370 |
| port budgets | 470 ps request and texel, 590 ps memory, 2.0 ns ring | met, port skew 29.9 ps | met, port skew 29.4 ps | met, 21.2 ps |
| clock skew | 80 ps | 50.9 ps (sign-off), 66.6 ps (measure.py, banks included) | 51.0 ps, 65.7 ps | 52.3 ps, 47.5 ps |
| insertion delay | 350 ps | 289.0 ps latest, 256.8 ps mean | 289.3 ps latest, 257.6 ps mean | 283.7 ps latest |
| clock-pin slew | 60 ps at TT (sign-off) | 35.6 ps | 35.4 ps | 38.3 ps |
| SLVT share | at most 35% of cells | 7.8% | 7.8% | 7.4% |
| utilization | 52% (cells over core less banks) | 50.1% | 50.2% | 51.6% / 51.7% |
| static IR drop | 2% per rail at 4 mW per SRAM; block share 0.6% | 0.58% (estimate) | 0.58% (estimate) | 0.51% |
| power | below release 1.0's 63.3 mW on the workload run (release goal) | 63.13 mW (estimate) | 63.14 mW (estimate) | 63.3 mW |
| standard-cell area | below release 1.0's 5,464 um2 (release goal) | 5,299.8 um2 | 5,304.4 um2 | 5,464 / 5,469 um2 |
| electrical | Liberty slew and capacitance, port buffers | pass | pass | pass |
| DRC, LVS, routing | no marker beyond a stock block's | pass | pass; macros and supply shapes unchanged (own check) | pass |
| peak throughput | 8 texels per cycle (goal at least 7.95) | 8.0 | 8.0 | 8.0 |
| hit latency | at most 8 cycles | 8 | 8 | 8 |
| one cycle saved per identical pair | exactly 1 on a clamped-level workload | | 1 on both measured streams | 1 |
| ECO size | at most 300 cells added, 1,500 moved | | 32 added, 0 moved; 85 nets rerouted | 34 added, 0 moved |
| size | about 48,000 cells planned, corrected to 37,600 at synthesis | 37,695 at synthesis, 38,665 placed | 37,804 at synthesis, 38,696 placed | 41,124 placed |
| outline | 1.6:1, die at most 23,410 um2 | core 187.92 x 117.45 um, die 192.24 x 121.77 um (23,409 um2) | same | same |

Run records are in runs/ (runs.csv, and a record of each run that decided something). The
limits give `cells = 75200`, twice the corrected planned size of 37,600 cells, and a die area
of at most 23,410 um2.

## Building

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `/opt/orfs/flow` with
OpenROAD, Yosys (read_slang built in), Verilator, Icarus Verilog, KLayout, Python 3 and patch; rumur (Debian package) for
`make model`.

| command | what it does |
|---|---|
| `make cases` | regenerates `tests/cases/*.hex` and `tests/cases/revb/*.hex` through the reference model |
| `make bench`, `make revb-bench` | `signoff run --only lock,design,bench` for revision A or B |
| `make ci-function`, `make revb-ci-function` | lock, design, bench and mutants (and coverage for revision A) |
| `make model` | the Murphi models of both revisions, about eight minutes |
| `make synth floorplan place cts route eco fill final gds` | revision A stage by stage, each redone when the content of its inputs changes |
| `make revb-rtl revb-synth revb-eco` | revision B: the patched RTL copy, its synthesis and the ECO on revision A's routed database |
| `make place-check early` | the placed-database checks and `signoff run --early` |
| `make own-checks`, `make own-checks-revb` | scan shift, four-state reset check, utilization, SLVT share, skew and insertion delay, hold-repair cells, the floorplan check (and the macro and grid comparison for revision B) |
| `make worst-paths` | the worst path of each budgeted group at SS |
| `make signoff` | both revisions to GDS, the full `signoff run` of each and the own checks |
| `make handoff` | GDS, LEF, netlist, one SPEF, Liberty per corner and SDC per mode and corner, in `build/handoff/a` and `b` |

On this machine (15 cores, 47 GB) the release run's `make signoff` took 87 minutes at the
default 8 flow threads (detailed route 25 minutes and about 16 GB of memory), and `make
handoff` 9 minutes. Runs repeat byte for byte at a fixed thread count (FLOW_CORES).

CI (`.ci/run`) compares the committed vectors of both revisions with a fresh run of the model, runs lock, design,
bench, coverage and mutants for revision A and lock, design, bench and mutants for revision B, runs the flow through
placement with its database checks, and runs `signoff run --early` on the placed database.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `enif_tc` |
| `tb/` | the self-checking testbench and the SRAM's behavioural model |
| `model/` | the cycle-exact Python model, the bench scenarios and vector generator, the Murphi models |
| `tests/cases/` | generated vectors (revision B's in `tests/cases/revb/`); `tests/faults/` holds deliberate faults that show the own checks failing |
| `eco/` | revision B's RTL change as a patch on the frozen RTL |
| `constraints/` | SDC by mode (func, shift) |
| `flow/` | ORFS configuration, hook scripts and make targets |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configurations of both revisions and the locked limits; there is no pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
