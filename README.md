# Enif-TC

Enif-TC is the dual-port mip-pair texel cache of a GPU shader core's texture unit. Each core clock it takes one
trilinear pixel (two level-requests) or two bilinear pixels from the texture address unit and returns the 2x2
footprint of each, eight RGBA8 texels, to the filter. It holds 32 KB in eight 256x128 SRAM banks, split into two
halves and interleaved by texel-coordinate parity, with coordinate-and-level tags in flops. Misses block and fetch
256-byte lines from the L1.5 port. A daisy-chained register ring on its own 200 MHz clock carries the texture modes,
invalidate and counters. The block is closed flat in ASAP7 at 950 MHz (1052 ps) and ships at that grade and at
850 MHz (1176 ps), built with OpenROAD-flow-scripts and our own floorplan, power grid, scan, clock-tree and repair hooks. The specification is doc/plan.rst, the ports and cycle
rules are in doc/interface.rst.

![Enif-TC, routed: eight banks in a row on the north edge, the logic in the south band](doc/images/enif_tc.png)

## Status

Release 2.0.1: the crossings mended under a core reset, and the clock inserted at 350 ps.
Through a core reset each acknowledge to the ring now keeps following its request, and
STATUS[1] stays set while the core holds no mode set (doc/interface.rst, Core reset alone).
The registers' mean clock arrival is 350 ps at SS, as the address unit and the filter
clock theirs, from insertion buffers at the clock pin that the ECO stage trims on the
extraction. Both revisions were laid out again on release 1.2's footprint (die, core,
macros, pins and power grid unchanged), flow-28 for revision A and revb-b9 for revision B,
and each is signed off against the 950 MHz and the 850 MHz limits: `signoff run` gives
**SIGNOFF PASS** for enif_tc_950 and enif_tc (revision A) and for enif_tc_revb_950 and
enif_tc_revb (revision B), with sign-off command 1.6d, and every own check passes on both.
No functional ECO on release 2.0's database was made, so no such script is kept.

The release run was `make signoff` and then `make -j2 handoff` on a clean checkout of
commit 9dd3b32, with build/ linked to an empty folder, at 8 flow threads and 7 sign-off
threads. `make signoff` built revision A from synthesis to GDS, signed it off at both grades
side by side, ran the own checks, built revision B by its ECO on revision A's routed
database and signed that off at both grades, in 117 minutes while other runs shared the
machine. All four sign-offs gave SIGNOFF PASS (30, 30, 31 and 30 checks passed), the record
check among them, and every own check passed. `make handoff` took 13 minutes and passed all
36 checks. `signoff run --release` on that build also gives SIGNOFF PASS for all four. Its 6_final.odb and 6_final.v are byte for byte those of flow-28
(SHA-1 a8cbb640 and 4ba4544e) and revb-b9 (6_final.odb SHA-1 cd4240bf), and the hand-off
netlists, LEF and Liberty files equal those written from them, so the records of those
runs (runs/flow-28.rst, runs/revb-eco.rst) hold its figures. Commits after 9dd3b32 change
only documents and records. `.ci/run` passed from a clean clone of 36aa889 with an empty
HOME (8 passed, 0 failed) in about 30 minutes, beside the release run.

| item | state |
|---|---|
| RTL, bench, reference model, Murphi models | closed for both revisions: 12 bench runs each at each grade against the cycle-exact model, the 950 MHz grade on its own 1052 ps vector set (tests/cases/g950); the core-reset cases core_reset_apply, core_reset_status and core_reset_counters fail on release 2.0's RTL and pass on this one, at both grades and on both revisions; coverage 100% of lines and branches; mutants 29 of 30 with one survivor argued unreachable; the testbench is locked |
| Constraints by mode and grade, flow to placement, CI | closed: func and shift at 1.176 ns and at 1.052 ns; `.ci/run` passes from a clean checkout (function checks of both revisions and the 950 MHz bench, flow through placement, early sign-off at both grades) |
| 950 MHz closure | closed: the threshold-voltage stage after placement, after the tree and on the extraction (SLVT 7.6%); setup +17.9 ps at SS |
| Clock insertion delay | closed: mean register arrival 351.0 ps at SS (sign-off and measure.py), held by measure.py to 350 +- 10 ps; four LVT insertion buffers after the tree, one of them trimmed to RVT on the extraction (runs/flow-28.rst) |
| Footprint | closed: scripts/check_footprint.py compares each final database with flow/footprint_release_1_2.json (die, core, 8 macros, 903 terminals, 67,128 supply shapes), written from release 1.2's database; it fails on a moved pin (sign-off fault footprint_pin_moved) |
| Area | closed: revision A 5,459 um2 of standard cells by measure.py (budget 5,470 um2), revision B 5,466 um2 (cap 5,476 um2) |
| Power grid | closed: release 1.2's grid; IR drop 0.39% at 950 MHz with 4.47 mW per bank, against the block's 0.6% |
| ECO stage on the routed database | closed: extraction in a session of its own, threshold-voltage swaps and the insertion trim on it in another, then slew, setup to 13 ps and hold to 6 ps, and the route of the touched nets |
| Revision B | closed: its unchanged patch and ECO scripts on the new revision A database (runs/revb-eco.rst) |
| Hand-off views | built for both revisions by the release run's `make handoff`: GDS, LEF, netlist, one SPEF, and Liberty and SDC per corner for each grade; all 36 checks passed, and both revisions write the same LEF abstract |

What is not done or rests on estimates:

- Timing through the banks rests on their typical-only Liberty (derated by 10%), so those
  slacks, power and IR drop are estimates, and so is the 4.47 mW per bank at 950 MHz.
- Global route reads the worst paths 10 to 50 ps optimistic against the extraction, on the
  wide nets after the skid select (runs/wire-estimates.rst, rc-03). The ECO stage closes the
  gap on the extraction. A correction of the estimate itself was not tried.
- The own skew figure (scripts/measure.py) counts the banks with the registers, which clock
  early on purpose: 73.7 ps against the 80 ps limit, while the sign-off's skew is 68.7 ps.
  The clock-pin slew at TT is 43.7 ps against 60 ps, and the clock stage's estimate of it
  (43.4 ps) passed its 45 ps stop by 1.6 ps.
- 5 of the 894 hold cells are counted spare on the extracted wires and stay, because
  removing buffers crashed OpenROAD in release 1.0 (runs/eco-stage.rst).
- The LEF abstract is the same for both revisions, and the footprint check holds its pins
  and outline to release 1.2's, but byte equality with release 1.2's abstract file was not
  checked in this release.
- revision B's ECO script counts 184 cells added and 130 removed, because 129 fillers did
  not come back at their old places. The sign-off's frozen check, which the ECO limits
  apply to, counts 61 added and 1 removed (runs/revb-eco.rst).
- core_reset_counters shows the old snapshot fault as a wrong count, not as a mix of old
  and new bits, because a zero-delay simulation cannot show the torn timing.
- One mutant, which no stimulus can reach, survives in each revision's mutants run (96.7%
  killed): victim_line bit 1 stuck at 0 in lane 0's hit flag (runs/revb-function.rst).
- The 950 MHz clamped_mixed vectors reset the core once more before their measured stream,
  because the written modes arrive after its stream would start at 1.052 ns
  (doc/interface.rst).

## Releases

| version | release run at | what changed |
|---|---|---|
| 1.0 | 0a616d2 | both revisions signed off; hold repair with 3,120 BUFx2 in 227.4 um2 |
| 1.1 | 9f3a85f | hold repair at its causes: 694 HB4xp67 in 70.8 um2, setup +16.0 ps, power 63.13 mW, standard-cell area 5,300 um2; one SPEF in the hand-off; floorplan and hold-cell checks in the own checks of both revisions |
| 1.2 | 0fbec4d | outline at 52% utilization (die 22,993 um2, was 23,409); M5 straps at 2.7 um and M7 pins centred, IR drop 0.30% held by the sign-off at 0.6%; far registers measured after legalization; ECO margins 13 ps setup and 6 ps hold |
| 2.0 | 0d4e0c5 | 950 MHz grade on release 1.2's footprint, signed off at 950 and 850 MHz; threshold-voltage stage before each repair; footprint check; vectors, SDC and Liberty per grade |
| 2.0.1 | 9dd3b32 | core-reset acknowledges and STATUS[1] mended, with three bench cases; registers clocked at 350 ps at SS (insertion buffers, trimmed on the extraction); the clock stage's TT slew estimate at the platform's clock wire value; both revisions laid out again on the same footprint |

## Targets and results

Figures of revision A are flow-28's and of revision B revb-b9's. Release 2.0's (flow-27 and
revb-b8) are given for comparison.

| target | specification | revision A, 950 MHz | revision A, 850 MHz | revision B, 950 / 850 MHz | release 2.0, A / B (950 MHz) |
|---|---|---|---|---|---|
| core clock, setup | 1052 ps (950 MHz) and 1176 ps (850 MHz) at SS, 0.63 V, 100 C, 30 ps uncertainty, 5% OCV; release goal at least +10 ps | +17.9 ps | +141.9 ps | +16.9 / +140.9 ps | +12.4 / +13.7 ps |
| core clock, hold | 8 ps uncertainty, FF; release goal at least +4 ps | +6.1 ps | +6.1 ps | +8.1 ps | +5.8 / +7.5 ps |
| hold-repair cells | at most 1,200 in at most 114 um2 | 911 in 93.0 um2 | same layout | 940 in 95.9 um2 | 820 in 83.7 / 844 in 86.1 um2 |
| ring clock | 5 ns, asynchronous; crossings bounded at one core period | crossings pass | crossings pass | crossings pass | crossings pass |
| shift mode | 100 MHz, 16 chains (15 clk, 1 ring_clk) within 10% | 369 to 370 and 364 flops, 1.6% apart | same | 369 to 370 and 364 flops | same |
| port budgets | 470 ps request and texel, 590 ps memory, 2.0 ns ring | met, port skew 36.9 ps | met | met, port skew 36.8 ps | met, 36.1 / 37.3 ps |
| clock skew | 80 ps | 68.7 ps (sign-off), 73.7 ps (measure.py, banks included) | same | 67.7 ps, 73.7 ps | 60.5 / 62.6 ps, 71.2 / 73.0 ps |
| insertion delay | 350 ps, to match the address unit and the filter; held to 350 +- 10 ps at SS as the registers' mean arrival | 351.0 ps mean (265.8 TT, 218.2 FF), latest 413.7 ps | same | 351.3 ps mean, latest 413.9 ps | 241.0 ps mean, 294.1 ps latest / 296.7 ps latest |
| clock-pin slew | 60 ps at TT (sign-off) | 43.7 ps | same | 43.7 ps | 32.1 / 31.6 ps |
| SLVT share | at most 35% of cells | 7.6% | same | 7.6% | 8.9% |
| utilization | 52% within 0.5 point (cells over core less banks); revision A at most 5,470 um2 | 52.3% (5,459 um2) | same | 52.4% (5,466 um2) | 52.4% (5,462 / 5,469 um2) |
| static IR drop | 0.6%, the block's share of 2% per rail, at 4 mW per SRAM (4.47 mW at 950 MHz) | 0.39% (estimate) | 0.35% (estimate) | 0.39% / 0.35% (estimate) | 0.37% (estimate) |
| power | reported against release 2.0 on the workload run | 70.57 mW (estimate) | 63.28 mW (estimate) | 70.57 / 63.29 mW | 70.50 / 70.51 mW |
| power by component | clock, sequential, combinational, macro, leakage | 6.63, 5.26, 1.34, 57.33, 1.110 mW | 5.94, 4.72, 1.21, 51.41, 1.110 mW | 6.63, 5.27, 1.34, 57.33, 1.110 mW at 950 MHz | 6.58, 5.25, 1.36, 57.32, 1.115 mW (A) |
| standard-cell area | reported against release 2.0 | 5,328.9 um2 | same | 5,336.5 um2 | 5,332.0 / 5,339.1 um2 |
| footprint | release 1.2's die, core, macros, pins and supply shapes | equal (own check) | same | equal (own check) | equal |
| electrical | Liberty slew and capacitance, port buffers | pass | pass | pass | pass |
| DRC, LVS, routing | no marker beyond a stock block's | pass | pass | pass; macros and supply shapes unchanged | pass |
| peak throughput | 8 texels per cycle (goal at least 7.95) | 8.0 | 8.0 | 8.0 | 8.0 |
| hit latency | at most 8 cycles | 8 | 8 | 8 | 8 |
| one cycle saved per identical pair | exactly 1 on a clamped-level workload | | | 1 on both measured streams at both grades | 1 |
| ECO size | at most 300 cells added, 1,500 moved | | | 61 added (32 patch, 29 hold), 1 removed, 0 moved, 219 nets rerouted (sign-off's frozen check) | 56 added, 1 removed, 0 moved |
| size | about 48,000 cells planned, corrected to 37,600 at synthesis | 37,702 at synthesis, 39,055 placed | same | 37,754 at synthesis, 39,115 placed | 38,947 / 39,002 placed |
| outline | 1.6:1 within one row and one site, die at most 23,010 um2 | core 186.192 x 116.37 um, die 190.512 x 120.69 um (22,993 um2) | same | same | same |

Setup and hold at the two grades are the same layout timed at two clocks, so hold and the
clock figures are equal. The insertion buffers are common to every register, so they move
no skew or slack inside the block.

Run records are in runs/ (runs.csv, and a record of each run that decided something). The
limits give `cells = 75200`, twice the corrected planned size of 37,600 cells, a die area
of at most 23,010 um2 and an IR drop of at most 0.6%.

## Building

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `/opt/orfs/flow` with
OpenROAD, Yosys (read_slang built in), Verilator, Icarus Verilog, KLayout, Python 3 and patch; rumur (Debian package) for
`make model`.

| command | what it does |
|---|---|
| `make cases` | regenerates the vectors of both revisions through the reference model, at 1176 ps in `tests/cases/` and `tests/cases/revb/` and at 1052 ps in their `g950/` folders |
| `make bench`, `make revb-bench`, `make bench-950` | `signoff run --only lock,design,bench` for revision A or B, and for revision A at 950 MHz |
| `make ci-function`, `make revb-ci-function` | lock, design, bench and mutants (and coverage for revision A) |
| `make model` | the Murphi models of both revisions, about eight minutes |
| `make synth floorplan place cts route eco fill final gds` | revision A stage by stage, each redone when the content of its inputs changes |
| `make revb-rtl revb-synth revb-eco` | revision B: the patched RTL copy, its synthesis and the ECO on revision A's routed database |
| `make place-check early` | the placed-database checks and `signoff run --early` at both grades |
| `make own-checks`, `make own-checks-revb` | scan shift, four-state reset check, utilization, SLVT share, skew and insertion delay, hold-repair cells, the floorplan check, the footprint against release 1.2 (and the macro and grid comparison for revision B) |
| `make worst-paths` | the worst path of each budgeted group at SS, at 950 MHz (WORST_PATHS_SDC for 850 MHz) |
| `make signoff` | both revisions to GDS, the full `signoff run` of each at both grades and the own checks |
| `make handoff` | GDS, LEF, netlist, one SPEF, and for each grade Liberty per corner and SDC per mode and corner, in `build/handoff/a` and `b` |

On this machine (15 cores, 47 GB) `make signoff` takes about two hours at 8 flow threads,
with the two grades of each revision signed off side by side (SIGNOFF_CORES each). Runs
repeat byte for byte at a fixed thread count (FLOW_CORES).

CI (`.ci/run`) compares the committed vectors of both revisions and both grades with a fresh run of the model, runs
lock, design, bench, coverage and mutants for revision A, the bench of revision A at 950 MHz, and lock, design, bench
and mutants for revision B, runs the flow through placement with its database checks, and runs `signoff run --early`
on the placed database at both grades.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `enif_tc` |
| `tb/` | the self-checking testbench and the SRAM's behavioural model |
| `model/` | the cycle-exact Python model, the bench scenarios and vector generator, the Murphi models |
| `tests/cases/` | generated vectors (revision B's in `tests/cases/revb/`); `tests/faults/` holds deliberate faults that show the own checks failing |
| `eco/` | revision B's RTL change as a patch on the frozen RTL |
| `constraints/` | SDC by mode (func, shift) and grade (850 MHz, 950 MHz) |
| `flow/` | ORFS configuration, hook scripts and make targets |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configurations of both revisions at both grades and the locked limits; there is no pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
