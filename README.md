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

Release 1.0. Both revisions are signed off: `signoff run` gives **SIGNOFF PASS** for
enif_tc (revision A) and for enif_tc_revb (revision B), with sign-off command 1.6d, and every
own check passes on both.

The figures below come from the release run: `make signoff` and then `make handoff` on a
clean checkout of commit 0a616d2, with build/ linked to an empty folder, at 8 flow threads.
`make signoff` built revision A from synthesis to GDS, signed it off, ran the own checks,
built revision B by its ECO on revision A's routed database, and signed that off, in 93
minutes; both sign-offs gave SIGNOFF PASS and the target returned 0. `signoff run
--release` on that build folder, with the release bars, gives SIGNOFF PASS for both as
well. Commits after 0a616d2 change only documents and records.

The same databases were built once before. A first release run from a clean checkout of
da5754f signed off revision A (run flow-21) but failed revision B's sign-off (revb-b2:
setup -342 ps and slew on 9 pins, in a cone that the patch step had copied because ABC
left one endpoint unproven; runs/revb-eco.rst). Commit 0a616d2 fixed the patch step, and
revision B rebuilt in that build folder passed (revb-b3). The release run at 0a616d2 gave
revision A and revision B databases byte-identical to flow-21's and revb-b3's (SHA-1 of
6_final.odb and 6_final.v), so those run records hold its figures, and runs/signoff.csv was
recorded (`--record`) on those databases.

| item | state |
|---|---|
| RTL, bench, reference model, Murphi models | closed for both revisions: 12 bench runs each against the cycle-exact model; coverage 100% of lines and branches; mutants pass with one survivor argued unreachable (runs/revb-function.rst) |
| Constraints by mode, flow to placement, CI | closed: `.ci/run` passes from a clean checkout (function checks of both revisions, flow through placement, early sign-off): a clean checkout of 0a616d2 with an empty HOME passed in 18 minutes, 6 passed and 0 failed |
| Clock tree | closed: gates fed from the trunk, far registers on leaves of their own, clock-pin slew at TT checked at the tree stage (runs/cts-insertion.rst, runs/clock-slew-tt.rst) |
| ECO stage on the routed database | closed: `make eco` extracts in a session of its own, repairs slew, setup and hold on that extraction and routes only the touched nets (runs/eco-stage.rst) |
| Revision A | release run (= flow-21): SIGNOFF PASS, 30 checks passed (frozen, antenna, rebuilt and levels have nothing to judge); own checks pass; runs/signoff.csv recorded from it |
| Revision B | release run (= revb-b3): SIGNOFF PASS, 31 checks passed (antenna, rebuilt and levels have nothing to judge); own checks pass, macros and supply shapes unchanged; runs/signoff.csv recorded from it |
| Hand-off views | built for both revisions by the release run's `make handoff` in build/handoff/a and b (11 minutes); every check session passed (runs/handoff-a.rst, runs/handoff-b.rst). Views are built, not committed |
| Release 1.0 | tag v1.0 |

What is not done or rests on estimates:

- Timing through the banks rests on their typical-only Liberty (derated by 10%), so those
  slacks, power and IR drop are estimates.
- The floorplan check (scripts/check_floorplan.py) runs in `make place-check` and on
  revision B's final database in `make own-checks-revb`, but `make own-checks` does not run
  it on revision A's final database. We ran it by hand on flow-21's 6_final.odb: 21 passed.
- In the ECO tests on flow-20 the router ended with markers that sign-off reads as clean
  (82 and 158, mostly clock wires against the rails on M1 and M2). The release run's two
  ECO routes ended with none. Why the router left them was not found (runs/eco-stage.rst).
- 3,119 hold buffers remain in flow-21, 393 of them counted spare on the extracted wires.
  Removing them crashed OpenROAD (GlobalRouter::removeNet), so the ECO stage only counts
  them (runs/eco-stage.rst).
- One mutant survives in each revision's mutants run (96.7% killed): victim_line bit 1 stuck
  at 0 in lane 0's hit flag, a fault that no stimulus can reach, since lane 1 fetches only
  after lane 0 has issued in the same half (runs/revb-function.rst). No test can kill it.

## Targets and results

| target | specification | revision A, flow-21 | revision B, revb-b3 |
|---|---|---|---|
| core clock, setup | 1176 ps at SS, 0.63 V, 100 C, 30 ps uncertainty, 5% OCV | +12.0 ps | +12.6 ps |
| core clock, hold | 8 ps uncertainty, FF | +4.5 ps | +4.1 ps |
| ring clock | 5 ns, asynchronous; crossings bounded at 1.176 ns | crossings pass, worst +301.2 ps | crossings pass |
| shift mode | 100 MHz, 16 chains (15 clk, 1 ring_clk) within 10% | 369 to 370 and 364 flops, 1.6% apart; shift passes | 369 to 370 and 364 flops, 1.6% apart; shift passes |
| port budgets | 470 ps request and texel, 590 ps memory, 2.0 ns ring | met, port skew 21.2 ps (at most 58.8) | met, port skew 21.2 ps |
| clock skew | 80 ps | 52.3 ps (sign-off), 47.5 ps (measure.py) | 52.7 ps (sign-off), 48.3 ps (measure.py) |
| insertion delay | 350 ps | 283.7 ps latest, 257.1 ps mean | 284.4 ps latest, 257.1 ps mean |
| clock-pin slew | 60 ps at TT (sign-off) | 38.3 ps | 38.3 ps |
| SLVT share | at most 35% of cells | 7.4% | 7.4% |
| utilization | 52% (cells over core less banks) | 51.6% | 51.7% |
| static IR drop | 2% per rail at 4 mW per SRAM | 0.51% (estimate) | 0.51% (estimate) |
| electrical | Liberty slew and capacitance, port buffers | pass | pass |
| DRC, LVS, routing | no marker beyond a stock block's | pass | pass; macros and supply shapes unchanged (own check) |
| peak throughput | 8 texels per cycle (goal at least 7.95) | 8.0 (bench run workload) | 8.0 |
| hit latency | at most 8 cycles | 8 | 8 |
| one cycle saved per identical pair | exactly 1 on a clamped-level workload | (revision A's count, checked on its RTL) | 1 on both measured streams |
| ECO size | at most 300 cells added, 1,500 moved | | 34 added, 1 removed, 0 moved; 127 nets rerouted |
| size | about 48,000 cells planned, corrected to 37,600 at synthesis | 37,695 at synthesis, 41,124 placed | 37,804 at synthesis, 41,157 placed |
| outline | 1.6:1, die at most 23,410 um2 | core 187.92 x 117.45 um, die 192.24 x 121.77 um (23,409 um2) | same |
| power | not a target | 63.3 mW on the workload run (estimate) | 63.3 mW (estimate) |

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
| `make own-checks`, `make own-checks-revb` | scan shift, four-state reset check, utilization, SLVT share, skew and insertion delay (and the macro and grid comparison for revision B) |
| `make worst-paths` | the worst path of each budgeted group at SS |
| `make signoff` | both revisions to GDS, the full `signoff run` of each and the own checks |
| `make handoff` | GDS, LEF, netlist, SPEF and Liberty per corner, and SDC per mode and corner, in `build/handoff/a` and `b` |

On this machine (15 cores, 47 GB) the release run's `make signoff` took 93 minutes at the
default 8 flow threads (detailed route 27 minutes and about 16 GB of memory), and `make
handoff` 11 minutes. Runs repeat byte for byte at a fixed thread count (FLOW_CORES).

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
