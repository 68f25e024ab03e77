revb-function: revision B's bench, mutants and coverage
=======================================================

Revision B's RTL is the frozen RTL with eco/enif_tc_revb.patch applied by ``make revb-rtl``
(patch of commit 729719c). The testbench is revision A's, which replays the model's vectors
and checks every response's texels and cycle, every line request and every ring word. With
``+revision=B`` it reads revision B's vectors from tests/cases/revb (commit 4003662). We ran
everything below at commit f50f07a with four threads, each run in its own folder under build/.

Bench runs
----------

The sign-off takes at most twelve bench runs, and revision B has fourteen vector files. Two
runs therefore replay two files each, ring_reset then ring, and clamped_hits then
identical_pairs. Between files the bench stops both clocks, raises both resets and starts
again as at time 0. Flops without a reset keep their values, which the gate-level runs from
random starts already cover. Revision A's eleven runs print the same lines as before (compared
run by run against the bench of commit 9a2b61f), and a twelfth run replays its three
clamped-level files, so revision A's count for the saving is checked on revision A's RTL.

The saving is measured in the clamped_hits and clamped_mixed files, each in a run of its own,
because the sign-off keeps only the last FIGURE line of a run. The bench takes the span from
the first pixel's acceptance to the last pixel's response as the RTL gave them, and revision
A's span from the same pixels in revision A's file. It fails when the pixels of the two files
differ, when revision A's span disagrees with the measure record, or when the measured span
disagrees with the model's.

From ``make revb-ci-function SIGNOFF_CORES=4`` (build/revb_ci_function)::

  test clamped_hits: stream of pixels 2 to 401 with 400 identical pairs, 805 cycles in revision A, 405 measured
  FIGURE cycles_saved_per_identical_pair 1.000000
  test clamped_mixed: stream of pixels 0 to 599 with 314 identical pairs, 21384 cycles in revision A, 21070 measured
  FIGURE cycles_saved_per_identical_pair 1.000000
  figures: bench_peak_texels_per_cycle=8 bench_hit_latency_cycles=8 bench_cycles_saved_per_identical_pair=1

=====================================  ====================  ====================
figure                                 revision A            revision B
=====================================  ====================  ====================
bench runs passed                      12 of 12              12 of 12
cycles_saved_per_identical_pair                              1 and 1 (both streams)
hit_latency_cycles, workload           8                     8
hit_latency_cycles, clamped_hits run                         6
peak_texels_per_cycle                  8.0                   8.0
lines, branches covered                100%, 100%            100%, 100% (443, 166)
mutants, seed 1 (all, control)         29 of 30, 20 of 20    29 of 30, 20 of 20
mutants, seed 2                        not run               30 of 30, 20 of 20
mutants, seed 3                        not run               30 of 30, 19 of 20
=====================================  ====================  ====================

Revision A's figures are from ``signoff run signoff/enif_tc.toml --only
lock,design,bench,mutants,coverage`` (build/revb_reva_ci_function), revision B's coverage from
``make revb-coverage`` (build/revb_coverage), and seeds 2 and 3 from ``--seed 2`` and
``--seed 3`` on revision B (build/revb_mutants_seed2, build/revb_mutants_seed3).

Seen to fail
------------

We ran revision B's twelve runs on revision A's RTL (a copy of design_revb.json naming rtl/,
build/revb_on_reva_rtl). Nine runs pass, because their vectors are the same in both
revisions. Three fail, and the saving is measured as zero::

  fail run/test=replay_sets,revision=B: BENCH FAIL, after: MISMATCH cycle 11209: expected response missing (accepted at cycle 11177)
  fail run/test=clamped_hits,identical_pairs,revision=B,hit_latency: BENCH FAIL, after: MISMATCH cycle 892: expected response missing (accepted at cycle 847)
  test clamped_hits: stream of pixels 2 to 401 with 400 identical pairs, 805 cycles in revision A, 805 measured
  FIGURE cycles_saved_per_identical_pair 0.000000

The sign-off takes no figure from a failing run, so the goals on the saving report it as
missing there.

Survivors
---------

Both survivors are in logic that revision B leaves unchanged, and neither can be reached by
any stimulus, so no test was added.

- Seed 1, mutant 25 (in both revisions): ``victim_line == 2'(p)`` in the tags' hit flags,
  bit 1 stuck at 0. It lands in lane 0's flag of line 3. That term clears a held flag when
  the other lane's fetch evicts the entry, but lane 1 fetches only after lane 0 has issued in
  the same half, so lane 0's flag is never cleared that way. We made both copies of the
  mutant by hand. The lane 0 copy passes all twelve runs, and the lane 1 copy fails
  replay_sets with 1,145 mismatches. In the model, replay_sets clears lane 1's flag that way
  16 times (6 of them on line 3) and lane 0's never.
- Seed 3, mutant 103: ``~outstanding`` stuck at 1 in the pipeline-empty term that lets a
  mode set or an invalidate apply. A line stays outstanding only while its pixel waits in T,
  so T already keeps the term low. A probe on a copy of the RTL found no cycle in any of the
  twelve runs with a line outstanding and the request stages and output empty.

CI time
-------

Measured with four threads: the vector check 3 min 16 s, revision A's function checks 2 min
34 s and revision B's 2 min 43 s. The flow through placement and its checks were not run
here. The stage logs of the placed database in build/flow add up to about 9 minutes, and the
checks on it take one to two more, so CI comes to about 19 to 20 minutes.

Not checked
-----------

- Gate-level runs, equivalence and the frozen check of revision B were not run, because the
  ECO database was not built yet. The except entry in [frozen] matches the name in the ECO's
  edit list (``stage_t.t_replay$_DFF_P_``) but was not seen against a frozen check.
- Mutants with seeds 2 and 3 were not run on revision A after its twelfth run was added.
