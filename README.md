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

The figures below are from the runs of this commit's flow: flow-20 for revision A (RTL of 6b5a206, flow of
903e2bf) and revb-b1 for revision B (eco/enif_tc_revb.patch on flow-20's database, routed by the revision B script as it stood before commit b401d59's fill fix and finished from its routed database by the fixed fill), with sign-off command 1.6d.
Both were built stage by stage in one build folder. The single `make signoff` from a clean checkout that the
release needs has not been run, so there is no release and no v1.0 tag.

Revision A is not signed off. Its sign-off gives SIGNOFF OPEN: every check passes except one clock pin, whose slew
at the typical corner is 85.9 ps against 60 ps, and that row stands in signoff/pending with its cause. Setup
(+4.6 ps), hold (+4.5 ps), slew, routing, DRC, LVS, IR drop and the port budgets are met, and every own check
passes, the clock insertion delay (290.5 ps against 350 ps) among them.

Revision B is built by its ECO on flow-20's database (run revb-b1) and is not signed off either. Its sign-off gives SIGNOFF OPEN with two listed misses: the same TT clock pin as revision A (83.2 ps), and hold at FF by -2.0 ps on one scan input (scan_in[8]), whose port wire changed in the full reroute after hold repair. The ECO adds 35 cells and moves none (frozen check), saves exactly one cycle per identical pair on both measured streams, and passes every own check. Its route is a full reroute of the signal nets, not the incremental route of the touched nets alone that the ECO plan asks for (runs/revb-eco.rst).

| item | state |
|---|---|
| RTL, bench, reference model, Murphi models | closed for both revisions: 12 bench runs each against the cycle-exact model; coverage 100% of lines and branches; mutants pass with one survivor argued unreachable (runs/revb-function.rst) |
| Constraints by mode, flow to placement, CI | closed: `.ci/run` passed from a clean checkout of 9c35948 in 21 minutes (6 passed, 0 failed); later commits change records, documents and revision B's sign-off configuration |
| Clock tree | closed: gates fed from the trunk, latest clk register 290.5 ps, skew 56.1 ps (runs/cts-insertion.rst, flow-20) |
| ECO repair stage on the routed database | closed: `make eco` repairs slew, setup and hold on the extraction and routes the block again (runs/eco-stage.rst, runs/flow-18.rst) |
| `signoff run`, revision A | flow-20: SIGNOFF OPEN, 28 checks pass; clocks open on one TT clock-pin slew (pending) |
| Own checks, revision A | pass: scan shift on 16 chains, four-state reset, utilization, SLVT share, skew, insertion delay, floorplan check |
| Revision B | revb-b1 on flow-20: SIGNOFF OPEN, 28 checks pass; slack (hold -2.0 ps, one endpoint) and clocks (TT clock-pin slew) pending; own checks pass |
| Hand-off views | revision A built from flow-20 (`make handoff-a`, runs/handoff-a.rst); revision B built from revb-b1 (`make handoff-b`, runs/handoff-b.rst) |
| Release 1.0 | open: the clean `make signoff` of both revisions has not been run |

## Targets and results

| target | specification | revision A, flow-20 | revision B, revb-b1 |
|---|---|---|---|
| core clock, setup | 1176 ps at SS, 0.63 V, 100 C, 30 ps uncertainty, 5% OCV | +4.6 ps (mem_req_ready path) | +7.6 ps |
| core clock, hold | 8 ps uncertainty, FF | +4.5 ps | -2.0 ps on scan_in[8] (miss, pending) |
| ring clock | 5 ns, asynchronous; crossings bounded at 1.176 ns | crossings pass, worst +302.8 ps | crossings pass |
| shift mode | 100 MHz, 16 chains (15 clk, 1 ring_clk) within 10% | 369 to 370 and 364 flops, 1.6% apart; shift passes | 369 to 370 and 364 flops, 1.6% apart; shift passes |
| port budgets | 470 ps request and texel, 590 ps memory, 2.0 ns ring | met, port skew 28.8 ps | met, port skew 29.5 ps |
| clock skew | 80 ps | 53.7 ps (sign-off), 56.1 ps (measure.py) | 54.0 ps (sign-off), 53.7 ps (measure.py) |
| insertion delay | 350 ps | 290.5 ps latest, 255.5 ps mean | 290.3 ps latest, 256.5 ps mean |
| clock-pin slew | 60 ps at TT (sign-off) | 85.9 ps on one pin (miss, pending) | 83.2 ps on the same pin (miss, pending) |
| SLVT share | at most 35% of cells | 7.4% | 7.4% |
| utilization | 52% (cells over core less banks) | 51.6% | 51.7% |
| static IR drop | 2% per rail at 4 mW per SRAM | 0.50% (estimate) | 0.50% (estimate) |
| electrical | Liberty slew and capacitance, port buffers | pass | pass |
| DRC, LVS, routing | no marker beyond a stock block's | pass | pass; macros and grid unchanged (own check) |
| peak throughput | 8 texels per cycle (goal at least 7.95) | 8.0 (bench run workload) | 8.0 |
| hit latency | at most 8 cycles | 8 | 8 |
| one cycle saved per identical pair | exactly 1 on a clamped-level workload | (revision A's count, checked on its RTL) | 1 on both measured streams |
| ECO size | at most 300 cells added, 1,500 moved | | 35 added, 1 removed, 0 moved; 24,377 nets rerouted |
| size | about 48,000 cells planned, corrected to 37,600 at synthesis | 37,695 at synthesis, 41,118 placed | 37,804 at synthesis, 41,152 placed |
| outline | 1.6:1, die at most 23,410 um2 | core 187.92 x 117.45 um, die 192.24 x 121.77 um (23,409 um2) | same |
| power | not a target | 63.3 mW on the workload run (estimate) | 63.3 mW (estimate) |

Timing through the banks rests on their typical-only Liberty (derated by 10%), so those slacks, power and IR drop
are estimates. Run records are in runs/ (runs.csv, flow-12.rst, flow-16.rst, flow-18.rst, cts-insertion.rst,
eco-stage.rst, revb-eco.rst, revb-function.rst, handoff-a.rst, synth-sizing.rst). The limits give `cells = 75200`,
twice the corrected planned size of 37,600 cells, and a die area of at most 23,410 um2.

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
| `make own-checks`, `make own-checks-revb` | scan shift, four-state reset check, utilization, SLVT share, skew and insertion delay (and the macro and grid comparison for revision B) |
| `make worst-paths` | the worst path of each budgeted group at SS |
| `make signoff` | both revisions to GDS, the full `signoff run` of each and the own checks |
| `make handoff` | GDS, LEF, netlist, SPEF and Liberty per corner, and SDC per mode and corner, in `build/handoff/a` and `b` |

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
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
