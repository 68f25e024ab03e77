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

Revision A is not signed off. The latest full run, flow-16 (`make signoff` at commit 7c44326, frozen RTL bda9bf4,
sign-off command 1.6d), gave SIGNOFF FAIL on two checks, and SIGNOFF OPEN once they were listed (sign-off run again on the same database with `--record`). Slack misses by -12.9 ps setup on 15 endpoints and -2.0 ps
hold on 2. Electrical has 24 pins over the 320 ps slew limit at SS. One own check, the clock insertion delay, is
also missed. All four stand in signoff/pending. The earlier run flow-12 (same RTL, flow files of f4d9847) met setup
and hold and failed electrical alone. The fix for the last misses is a scripted ECO stage on the routed database,
which is not written yet. Revision B (the ECO) is not built yet.

| item | state |
|---|---|
| RTL, bench, reference model, Murphi models | closed: eleven bench runs pass against the cycle-exact model; coverage and mutants pass |
| Constraints by mode, flow to placement, CI | closed: `.ci/run` passes from a clean checkout of 7c44326 |
| Scan, clock tree, routing, GDS | built in flow-12 and flow-16; 16 chains shift in simulation |
| `signoff run` | flow-16: 28 checks pass, slack and electrical fail; flow-12: 28 pass, electrical fails |
| Own checks | scan shift, reset four-state, utilization, SLVT, skew and floorplan pass; insertion delay misses |
| RTL freeze | declared at bda9bf4 (doc/plan.rst) |
| Revision B, hand-off views | open: not built; `make handoff` is written but has not been run |

## Targets and results

| target | specification | flow-16 (HEAD) | flow-12 |
|---|---|---|---|
| core clock, setup | 1176 ps at SS, 0.63 V, 100 C, 30 ps uncertainty, 5% OCV | -12.9 ps, 15 endpoints (miss) | +9.6 ps |
| core clock, hold | 8 ps uncertainty, FF | -2.0 ps, 2 endpoints (miss) | +0.6 ps |
| ring clock | 5 ns, asynchronous; crossings bounded at 1.176 ns | crossings pass | crossings pass |
| shift mode | 100 MHz, 16 chains (15 clk, 1 ring_clk) within 10% | 368 to 369 and 364 flops, 1.4% apart, shift passes | same |
| port budgets | 470 ps request and texel, 590 ps memory, 2.0 ns ring | met, port skew 30.5 ps | met, port skew 24 ps |
| clock skew | 80 ps | 63.7 ps (sign-off), 66.9 ps (measure.py) | 53.7 ps, 56.0 ps |
| insertion delay | 350 ps | 370.1 ps latest, 338.1 ps mean (miss) | 369.2 ps, 340.9 ps (miss) |
| SLVT share | at most 35% of cells | 6.8% | 6.7% |
| utilization | 52% (cells over core less banks) | 52.1% | 52.1% |
| static IR drop | 2% per rail at 4 mW per SRAM | 0.66% | 0.57% |
| electrical | Liberty slew and capacitance, port buffers | 24 pins over 320 ps at SS, 27 at FF (miss) | 20 and 55 pins, 2 unbuffered scan ports (miss) |
| DRC, LVS, routing | no marker beyond a stock block's | pass | pass |
| peak throughput | 8 texels per cycle (goal at least 7.95) | 8.0 (bench run workload) | |
| hit latency | at most 8 cycles | 8 (bench run workload) | |
| size | about 48,000 cells planned, TAG_SETS 8 to 16 | 37,612 at synthesis with 16 sets, 41,930 placed; planned size corrected | 42,010 placed |
| outline | 1.6:1, long side east-west | core 187.92 x 117.45 um, die 192.24 x 121.77 um (23,409 um2) | same |
| power | not a target | 63.4 mW on the workload run | 63.3 mW |
| revision B | one cycle saved per identical pair; at most 300 cells added, 1,500 moved | not built | |

Timing through the banks rests on their typical-only Liberty (derated by 10%), so those slacks are estimates. Run
records are in runs/ (runs.csv, flow-12.rst, flow-16.rst, synth-sizing.rst). The limits give
`cells = 75200`, twice the corrected planned size of 37,600 cells, and a die area of at most 23,410 um2.

## Building

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `/opt/orfs/flow` with
OpenROAD, Yosys (read_slang built in), Verilator, Icarus Verilog, KLayout and Python 3; rumur (Debian package) for
`make model`.

| command | what it does |
|---|---|
| `make cases` | regenerates `tests/cases/*.hex` from `model/scenarios.py` through the reference model |
| `make bench` | `signoff run --only lock,design,bench` |
| `make ci-function` | lock, design, bench, coverage and mutants |
| `make model` | the two Murphi models, about three minutes |
| `make synth floorplan place cts route final gds` | the flow stage by stage, each redone when the content of its inputs changes |
| `make place-check early` | the placed-database checks and `signoff run --early` |
| `make own-checks` | scan shift, four-state reset check, utilization, SLVT share, skew and insertion delay |
| `make signoff` | the whole flow to GDS, the full `signoff run` and the own checks |
| `make handoff` | LEF, one Liberty view per corner, GDS, netlist, SPEF and SDC in `build/handoff` |

CI (`.ci/run`) compares the committed vectors with a fresh run of the model, runs lock, design, bench, coverage and
mutants, runs the flow through placement with its database checks, and runs `signoff run --early` on the placed
database.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `enif_tc` |
| `tb/` | the self-checking testbench and the SRAM's behavioural model |
| `model/` | the cycle-exact Python model, the bench scenarios and vector generator, the Murphi models |
| `tests/cases/` | generated vectors; `tests/faults/` holds deliberate faults that show the own checks failing |
| `constraints/` | SDC by mode (func, shift) |
| `flow/` | ORFS configuration, hook scripts and make targets |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
