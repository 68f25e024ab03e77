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

Release 1.2. Both revisions are signed off on the outline that 52% utilization gives for
release 1.1's cell area: `signoff run` gives **SIGNOFF PASS** for enif_tc (revision A) and
for enif_tc_revb (revision B), with sign-off command 1.6d, and every own check passes on
both. The core shrank from 187.92 x 117.45 um to 186.192 x 116.37 um and the die from
23,409 to 22,993 um2, so the top level must take the new abstract. The sign-off now holds
the block's IR-drop share of 0.6% itself.

The figures below come from the release run: `make signoff` and then `make handoff` on a
clean checkout of commit 0fbec4d, with build/ linked to an empty folder, at 8 flow
threads. `make signoff` built revision A from synthesis to GDS, signed it off, ran the own
checks, built revision B by its ECO on revision A's routed database, and signed that off,
in 123 minutes while CI and other runs shared the machine, and both sign-offs gave SIGNOFF
PASS. `signoff run --release` on that build gives SIGNOFF PASS for both as well. Its revision A database is byte-identical to flow-26's and its
revision B database to revb-b6's (runs/flow-25.rst, runs/revb-eco.rst), so those records
hold its figures. Commits after 0fbec4d change only documents and records.

| item | state |
|---|---|
| RTL, bench, reference model, Murphi models | closed for both revisions, unchanged since release 1.0: 12 bench runs each against the cycle-exact model; coverage 100% of lines and branches; mutants pass with one survivor argued unreachable (runs/revb-function.rst); the testbench is locked |
| Constraints by mode, flow to placement, CI | closed: `.ci/run` passes from a clean checkout (function checks of both revisions, flow through placement, early sign-off) |
| Outline | closed: core 186.192 x 116.37 um (431 rows, 3,448 sites, exactly 1.6:1), die 190.512 x 120.69 um; derived in doc/plan.rst; utilization 52.3% and 52.4% against 52% +- 0.5; the narrowed check fails on release 1.1's database (50.1%, runs/flow-23.rst) and in the sign-off's faults check |
| Power grid | closed: M5 straps at 2.7 um and 18 M7 pin pairs centred on the core; IR drop 0.30% against the block's 0.6%, held by the sign-off (release 1.1: 0.58%) |
| Hold repair | closed: delay cells for hold repair only, wire values fitted to the sign-off extraction, scan chains ordered after the clock tree, bank clocks ahead of their registers; counted by scripts/hold_cells.py |
| Clock tree | closed: gates fed from the trunk, far registers on leaves of their own (measured after legalization since flow-25), a buffer at each bank's clock pin, clock-pin slew at TT checked at the tree stage |
| ECO stage on the routed database | closed: `make eco` extracts in a session of its own, repairs slew, then setup to 13 ps and hold to 6 ps on that extraction, and routes only the touched nets |
| Revision A | release run (= flow-26): SIGNOFF PASS, 30 checks passed (frozen, antenna, rebuilt and levels have nothing to judge); own checks pass, the floorplan check on the final database among them |
| Revision B | release run (= revb-b6): SIGNOFF PASS, 31 checks passed (antenna, rebuilt and levels have nothing to judge); the ECO scripts ran with the new repair margins only; own checks pass, macros and supply shapes unchanged |
| Hand-off views | built for both revisions by the release run's `make handoff` in build/handoff/a and b (10 minutes), with one SPEF for all corners and Liberty and SDC per corner; views are built, not committed |

What is not done or rests on estimates:

- Timing through the banks rests on their typical-only Liberty (derated by 10%), so those
  slacks, power and IR drop are estimates.
- The own skew figure (scripts/measure.py) counts the banks with the registers, which clock
  early on purpose: 72.7 ps against the 80 ps limit, while the sign-off's skew is 61.0 ps.
  Both rose from release 1.1 (66.6 and 50.9 ps) on the new placement.
- Power rose by 0.18 mW to 63.31 mW and standard-cell area by 26 um2 to 5,326 um2 over
  release 1.1. Clock power takes 0.14 mW of the rise and combinational power 0.04 mW. The
  tree has seven far-register leaf buffers (flow-23 had four), and there are 121 more hold
  cells and the ECO stage's setup repairs, but the clock power was not split further
  (runs/flow-25.rst).
- 6 of the 815 hold cells are counted spare on the extracted wires and stay, because
  removing buffers crashed OpenROAD in release 1.0 (runs/eco-stage.rst).
- One mutant, which no stimulus can reach, survives in each revision's mutants run (96.7%
  killed): victim_line bit 1 stuck at 0 in lane 0's hit flag (runs/revb-function.rst).

## Releases

| version | release run at | what changed |
|---|---|---|
| 1.0 | 0a616d2 | both revisions signed off; hold repair with 3,120 BUFx2 in 227.4 um2 |
| 1.1 | 9f3a85f | hold repair at its causes: 694 HB4xp67 in 70.8 um2, setup +16.0 ps, power 63.13 mW, standard-cell area 5,300 um2; one SPEF in the hand-off; floorplan and hold-cell checks in the own checks of both revisions |
| 1.2 | 0fbec4d | outline at 52% utilization (die 22,993 um2, was 23,409); M5 straps at 2.7 um and M7 pins centred, IR drop 0.30% held by the sign-off at 0.6%; far registers measured after legalization; ECO margins 13 ps setup and 6 ps hold |

## Targets and results

Release 1.1's figures (flow-22 and revb-b4) are given for comparison.

| target | specification | revision A, release 1.2 | revision B, release 1.2 | release 1.1, A / B |
|---|---|---|---|---|
| core clock, setup | 1176 ps at SS, 0.63 V, 100 C, 30 ps uncertainty, 5% OCV; release goal at least +10 ps | +17.6 ps | +19.8 ps | +16.0 / +12.7 ps |
| core clock, hold | 8 ps uncertainty, FF; release goal at least +4 ps | +5.3 ps | +5.8 ps | +4.1 / +4.1 ps |
| hold-repair cells | at most 1,200 in at most 114 um2 (revision A) | 815 in 83.2 um2 | 819 in 83.6 um2 | 694 in 70.8 um2 |
| ring clock | 5 ns, asynchronous; crossings bounded at 1.176 ns | crossings pass, worst +136.3 ps | crossings pass | +315.7 ps |
| shift mode | 100 MHz, 16 chains (15 clk, 1 ring_clk) within 10% | 369 to 370 and 364 flops, 1.6% apart | 369 to 370 and 364 flops, 1.6% apart | same |
| port budgets | 470 ps request and texel, 590 ps memory, 2.0 ns ring | met, port skew 36.9 ps | met, port skew 36.6 ps | met, 29.9 / 29.4 ps |
| clock skew | 80 ps | 61.0 ps (sign-off), 72.7 ps (measure.py, banks included) | 58.8 ps, 73.2 ps | 50.9 / 51.0 ps, 66.6 / 65.7 ps |
| insertion delay | 350 ps | 294.8 ps latest, 257.7 ps mean | 293.4 ps latest, 256.2 ps mean | 289.0 / 289.3 ps latest |
| clock-pin slew | 60 ps at TT (sign-off) | 33.2 ps | 33.4 ps | 35.6 / 35.4 ps |
| SLVT share | at most 35% of cells | 7.9% | 7.9% | 7.8% |
| utilization | 52% within 0.5 point (cells over core less banks) | 52.3% | 52.4% | 50.1% / 50.2% |
| static IR drop | 0.6%, the block's share of 2% per rail, at 4 mW per SRAM | 0.30% (estimate) | 0.30% (estimate) | 0.58% (estimate) |
| power | reported against release 1.1 on the workload run | 63.31 mW (estimate) | 63.32 mW (estimate) | 63.13 / 63.14 mW |
| standard-cell area | reported against release 1.1 | 5,326.2 um2 | 5,331.2 um2 | 5,299.8 / 5,304.4 um2 |
| electrical | Liberty slew and capacitance, port buffers | pass | pass | pass |
| DRC, LVS, routing | no marker beyond a stock block's | pass | pass; macros and supply shapes unchanged (own check) | pass |
| peak throughput | 8 texels per cycle (goal at least 7.95) | 8.0 | 8.0 | 8.0 |
| hit latency | at most 8 cycles | 8 | 8 | 8 |
| one cycle saved per identical pair | exactly 1 on a clamped-level workload | | 1 on both measured streams | 1 |
| ECO size | at most 300 cells added, 1,500 moved | | 36 added, 1 removed, 0 moved; 262 nets rerouted | 32 added, 0 moved |
| size | about 48,000 cells planned, corrected to 37,600 at synthesis | 37,695 at synthesis, 38,830 placed | 37,804 at synthesis, 38,865 placed | 38,665 / 38,696 placed |
| outline | 1.6:1 within one row and one site, die at most 23,010 um2 | core 186.192 x 116.37 um (1.6000:1), die 190.512 x 120.69 um (22,993 um2) | same | die 23,409 um2 |

Run records are in runs/ (runs.csv, and a record of each run that decided something). The
limits give `cells = 75200`, twice the corrected planned size of 37,600 cells, a die area
of at most 23,010 um2 and an IR drop of at most 0.6%.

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

On this machine (15 cores, 47 GB) `make signoff` takes about 90 minutes at the default 8
flow threads when it has the machine to itself (release 1.1: 87 minutes; detailed route 25
to 30 minutes and about 16 GB of memory), and `make handoff` about 11 minutes. The release
1.2 run took 123 minutes beside other runs. Runs repeat byte for byte at a fixed thread count (FLOW_CORES).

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
