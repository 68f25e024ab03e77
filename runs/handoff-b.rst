handoff-b: hand-off views of revision B
=======================================

We ran ``make handoff-b`` on revision B's database of run revb-b1 (build/flow/results/
asap7/enif_tc/revb), with the recipe of runs/handoff-a.rst. It took about 5 minutes on two
threads, and every check session passed (func, shift and model at SS, TT and FF).

=========================  ==========
file                       bytes
=========================  ==========
enif_tc.gds                59,636,652
enif_tc.lef                146,495
enif_tc.v                  6,795,197
enif_tc_{SS,FF,TT}.spef    73,359,557
enif_tc_SS.lib             721,003
enif_tc_FF.lib             718,794
enif_tc_TT.lib             719,542
enif_tc_{func,shift}_*.sdc 5,505 to 5,522
=========================  ==========

The LEF is byte for byte the size of revision A's, since pins and macros are frozen. The
mean clock arrivals follow revision A's within 1.7 ps.

======  ==============  ===================
corner  clk mean (ps)   ring_clk mean (ps)
======  ==============  ===================
SS      239.8           102.1
TT      183.9           77.5
FF      154.2           64.4
======  ==============  ===================

Not done for this run: the Liberty-against-routed arc table of handoff-a, and the
failing-input check, which ran once on revision A's views.
