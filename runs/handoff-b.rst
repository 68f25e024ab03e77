handoff-b: hand-off views of revision B
=======================================

Views of revb-b3 (release run)
------------------------------

``make handoff`` ran after ``make signoff-revb`` in the build folder of the first release run,
at commit 0a616d2, on revb-b3's 6_final.odb (build/handoff/b). All nine check sessions passed
(func, shift and model at SS, FF and TT). The release run's own ``make handoff`` (clean
checkout of 0a616d2) wrote the same netlist, LEF and Liberty files byte for byte; its SDC
files differ only in the database path in their header line.

===========================  ==========
file                         bytes
===========================  ==========
enif_tc.gds                  59,865,502
enif_tc.lef                  146,495
enif_tc.v                    6,794,496
enif_tc_{SS,FF,TT}.spef      73,708,492
enif_tc_SS.lib               721,006
enif_tc_FF.lib               718,854
enif_tc_TT.lib               719,589
enif_tc_{func,shift}_*.sdc   5,508 to 5,525
===========================  ==========

The LEF has the size of revision A's, since pins and macros are frozen. The mean clock
arrivals at the port registers are revision A's within 0.03 ps:

======  ==============  ===================
corner  clk mean (ps)   ring_clk mean (ps)
======  ==============  ===================
SS      240.4           103.2
TT      184.2           78.3
FF      154.4           65.2
======  ==============  ===================

The Liberty arcs against the routed timing, as in runs/handoff-a.rst (slack in ps, model,
routed netlist with SPEF, difference)::

  SS  tex_valid    max   331.2   341.3   -10.1
  SS  tex_valid    min   322.5   214.6   107.9
  SS  req_valid    max   554.7   554.7     0.0
  SS  req_valid    min    75.4    75.4     0.0
  SS  mem_fill_data max  376.1   376.1     0.0
  SS  mem_fill_data min   90.8    90.8     0.0
  FF  tex_valid    max   491.7   495.8    -4.1
  FF  tex_valid    min   176.3   122.5    53.8
  FF  req_valid    max   606.4   606.4     0.0
  FF  req_valid    min    38.5    38.5     0.0
  FF  mem_fill_data max  474.0   474.0     0.0
  FF  mem_fill_data min   31.6    31.6     0.0
  TT  tex_valid    max   433.5   440.1    -6.6
  TT  tex_valid    min   230.5   157.4    73.1
  TT  req_valid    max   589.5   589.5     0.0
  TT  req_valid    min    53.4    53.4     0.0
  TT  mem_fill_data max  439.5   439.5     0.0
  TT  mem_fill_data min   54.2   54.2     0.0

Inputs match exactly; the tex_valid model is 4 to 10 ps pessimistic for setup and
optimistic for hold, as for revision A. The failing-input check ran once on revision A's
views (runs/handoff-a.rst) and was not repeated here.

Views of revb-b1
----------------

We ran ``make handoff-b`` on revision B's database of run revb-b1 (build/flow/results/
asap7/enif_tc/revb), with the recipe of runs/handoff-a.rst. It took about 5 minutes on two
threads, and every check session passed (func, shift and model at SS, TT and FF).

===========================  ==========
file                         bytes
===========================  ==========
enif_tc.gds                  59,636,652
enif_tc.lef                  146,495
enif_tc.v                    6,795,197
enif_tc_{SS,FF,TT}.spef      73,359,557
enif_tc_SS.lib               721,003
enif_tc_FF.lib               718,794
enif_tc_TT.lib               719,542
enif_tc_{func,shift}_*.sdc   5,505 to 5,522
===========================  ==========

The LEF is byte for byte the size of revision A's, since pins and macros are frozen. The
mean clock arrivals follow revision A's within 1.7 ps.

======  ==============  ===================
corner  clk mean (ps)   ring_clk mean (ps)
======  ==============  ===================
SS      239.8           102.1
TT      183.9           77.5
FF      154.2           64.4
======  ==============  ===================

Not done for that run: the Liberty-against-routed arc table, and the failing-input check,
which ran once on revision A's views.

Views of revb-b4 (release 1.1)
------------------------------

``make handoff`` on revb-b4's database, in the same run as revision A's views of flow-22,
passed every session (func, shift and model at SS, TT and FF). Revision B has one SPEF too
(69,529,754 bytes), and its LEF is byte for byte the size of revision A's. The mean clock
arrivals follow revision A's within 0.9 ps.

======  ==============  ===================
corner  clk mean (ps)   ring_clk mean (ps)
======  ==============  ===================
SS      240.9           103.2
TT      184.3           78.0
FF      154.3           64.8
======  ==============  ===================

Views of revb-b6 (release 1.2)
------------------------------

``make handoff`` on revb-b6's database, in the same run as revision A's views of flow-26,
passed every session. Its SPEF is 71,826,180 bytes and its LEF is the size of revision A's
(146,480 bytes). The mean clock arrivals follow revision A's within 2.0 ps.

======  ==============  ===================
corner  clk mean (ps)   ring_clk mean (ps)
======  ==============  ===================
SS      239.6           123.3
TT      184.5           91.9
FF      155.4           75.3
======  ==============  ===================

The least interface slacks with the project's constraints are memory_in +24.6 ps for
setup at SS and request +6.5 ps for hold at FF.
