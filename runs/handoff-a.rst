handoff-a: hand-off views of revision A
=======================================

The views were first built on the flow-16 database (build/flow/results/asap7/enif_tc/base,
routed from commit 7c44326), and built again with ``make handoff-a`` on the flow-20
database, in 12 minutes on two threads (three extraction sessions, three model sessions and
nine check sessions). Revision B's target stops with a plain message while its database
does not exist::

  handoff: revision b has no routed database ('build/flow/results/asap7/enif_tc/revb' lacks 6_final.odb or 6_final.gds)

Views of flow-22 (release 1.1)
-----------------------------

``make handoff`` on flow-22's database (the clean checkout of 0925bc8, after its ``make
signoff``) took 9.4 minutes for both revisions on two threads. The release run of release
1.1 (clean checkout of 9f3a85f) wrote the same netlist, LEF and Liberty files byte for byte
in 9.2 minutes, and the same mean arrivals. The kit has one RC corner,
so release 1.1 writes one SPEF, extracted in the SS session with the platform's via
resistances, and every corner's timing and model session reads it. Release 1.0's three SPEF
files were one extraction written three times (identical past the date line). Every
extraction, model and check session passed::

  handoff check SS func: passed      handoff check SS shift: passed      handoff check SS model: passed
  handoff check FF func: passed      handoff check FF shift: passed      handoff check FF model: passed
  handoff check TT func: passed      handoff check TT shift: passed      handoff check TT model: passed

=========================  ==========  =====================================================
file                       bytes       made by
=========================  ==========  =====================================================
enif_tc.gds                56,908,062  copy of 6_final.gds
enif_tc.lef                146,495     write_abstract_lef -bloat_occupied_layers
enif_tc.v                  6,636,442   write_verilog without the physical-only cells
enif_tc.spef               69,380,985  extract_parasitics, SS session, read by every corner
enif_tc_SS.lib             720,224     write_timing_model, SS session
enif_tc_FF.lib             718,362     write_timing_model, FF session
enif_tc_TT.lib             718,984     write_timing_model, TT session
enif_tc_func_{SS,FF,TT}    5,506 to    scripts/handoff_sdc.tcl
enif_tc_shift_{SS,FF,TT}   5,523
=========================  ==========  =====================================================

Mean clock arrivals at the port registers, as written into the hand-off SDC:

======  ==============  ===================
corner  clk mean (ps)   ring_clk mean (ps)
======  ==============  ===================
SS      240.1           103.2
TT      183.7           78.0
FF      153.8           64.8
======  ==============  ===================

The input arcs of the models (req_valid, mem_fill_data) match the routed paths exactly at
every corner. Hold at the outputs is optimistic in the model, as before (116.8 ps at SS on
tex_valid). The hand-off SDC gives the inputs 16.6 ps (SS), 12.2 ps (TT) and 10.1 ps (FF)
more slack than the project's constraints, setup and hold alike::

  corner arc             hand-off  project  difference
  SS  req_valid    min    110.0     93.4     16.6
  FF  req_valid    min     58.0     47.9     10.1
  FF  mem_fill_data min    27.9     17.8     10.1

Views of flow-21 (release run)
------------------------------

``make handoff`` ran after ``make signoff-revb`` in the build folder of the first release
run (da5754f), at commit 0a616d2, on flow-21's 6_final.odb (build/handoff/a). The release
run's own ``make handoff`` (a clean checkout of 0a616d2, 11 minutes for both revisions)
wrote the same netlist, LEF and Liberty files byte for byte, and its SDC files differ only in
the database path named in their header line. Every extraction, model and check session
passed::

  handoff check SS func: passed      handoff check SS shift: passed      handoff check SS model: passed
  handoff check FF func: passed      handoff check FF shift: passed      handoff check FF model: passed
  handoff check TT func: passed      handoff check TT shift: passed      handoff check TT model: passed

=========================  ==========  =====================================================
file                       bytes       made by
=========================  ==========  =====================================================
enif_tc.gds                59,772,848  copy of 6_final.gds
enif_tc.lef                146,495     write_abstract_lef -bloat_occupied_layers
enif_tc.v                  6,790,276   write_verilog without the physical-only cells
enif_tc_SS.spef            73,564,947  extract_parasitics, SS session
enif_tc_FF.spef            73,564,947  extract_parasitics, FF session
enif_tc_TT.spef            73,564,947  extract_parasitics, TT session
enif_tc_SS.lib             721,014     write_timing_model, SS session
enif_tc_FF.lib             718,856     write_timing_model, FF session
enif_tc_TT.lib             719,595     write_timing_model, TT session
enif_tc_func_SS.sdc        5,521       scripts/handoff_sdc.tcl
enif_tc_func_FF.sdc        5,508       scripts/handoff_sdc.tcl
enif_tc_func_TT.sdc        5,508       scripts/handoff_sdc.tcl
enif_tc_shift_SS.sdc       5,525       scripts/handoff_sdc.tcl
enif_tc_shift_FF.sdc       5,512       scripts/handoff_sdc.tcl
enif_tc_shift_TT.sdc       5,512       scripts/handoff_sdc.tcl
=========================  ==========  =====================================================

Mean clock arrivals at the port registers, as written into the hand-off SDC:

======  ==============  ===================
corner  clk mean (ps)   ring_clk mean (ps)
======  ==============  ===================
SS      240.4           103.3
TT      184.2           78.3
FF      154.4           65.2
======  ==============  ===================

The Liberty arcs against the routed timing: worst slack through each arc with the model in a
shell of the block's ports against the routed netlist with SPEF, both under the hand-off
SDC at nominal delay (slack in ps; the check prints every interface)::

  corner arc             model   routed  model - routed
  SS  tex_valid    max   331.7   341.8   -10.1
  SS  tex_valid    min   322.0   214.4   107.6
  SS  req_valid    max   554.7   554.7     0.0
  SS  req_valid    min    75.4    75.4     0.0
  SS  mem_fill_data max  376.0   376.0     0.0
  SS  mem_fill_data min   90.8    90.8     0.0
  FF  tex_valid    max   491.9   496.1    -4.2
  FF  tex_valid    min   176.0   122.4    53.6
  FF  req_valid    max   606.4   606.4     0.0
  FF  req_valid    min    38.5    38.5     0.0
  FF  mem_fill_data max  473.9   473.9     0.0
  FF  mem_fill_data min   31.1    31.1     0.0
  TT  tex_valid    max   433.8   440.4    -6.6
  TT  tex_valid    min   230.3   157.3    73.0
  TT  req_valid    max   589.5   589.5     0.0
  TT  req_valid    min    53.4    53.4     0.0
  TT  mem_fill_data max  439.5   439.5     0.0
  TT  mem_fill_data min   54.2    54.2     0.0

The input setup and hold arcs (req_valid, mem_fill_data) match the routed paths exactly.
The clock-to-output table of tex_valid is 4 to 10 ps pessimistic for setup, and hold at the
outputs is optimistic in the model (107.6 ps at SS on tex_valid, 26.7 ps on the texel bus
and 33.2 ps on the line request), as in the earlier runs: write_timing_model keeps one
clock-to-output table a pin, from its late paths. The hand-off SDC gives every interface the
project's slack shifted by 16.5 ps at SS, 13.3 ps at TT and 10.0 ps at FF (7.8, 5.6 and 4.6 ps
for ring_clk), for the reason given under "Hand-off SDC against the project's constraints"
below.

Views of flow-20
----------------

=========================  ==========  =====================================================
file                       bytes       made by
=========================  ==========  =====================================================
enif_tc.gds                59,509,188  copy of 6_final.gds
enif_tc.lef                146,495     write_abstract_lef -bloat_occupied_layers
enif_tc.v                  6,790,843   write_verilog without the physical-only cells
enif_tc_SS.spef            73,172,512  extract_parasitics, SS session
enif_tc_FF.spef            73,172,512  extract_parasitics, FF session
enif_tc_TT.spef            73,172,512  extract_parasitics, TT session
enif_tc_SS.lib             720,991     write_timing_model, SS session
enif_tc_FF.lib             718,769     write_timing_model, FF session
enif_tc_TT.lib             719,535     write_timing_model, TT session
enif_tc_func_SS.sdc        5,518       scripts/handoff_sdc.tcl
enif_tc_func_FF.sdc        5,505       scripts/handoff_sdc.tcl
enif_tc_func_TT.sdc        5,505       scripts/handoff_sdc.tcl
enif_tc_shift_SS.sdc       5,522       scripts/handoff_sdc.tcl
enif_tc_shift_FF.sdc       5,509       scripts/handoff_sdc.tcl
enif_tc_shift_TT.sdc       5,509       scripts/handoff_sdc.tcl
=========================  ==========  =====================================================

The mean clock arrivals measured in the extraction sessions of flow-20 follow the new
clock tree.

======  ==============  ===================
corner  clk mean (ps)   ring_clk mean (ps)
======  ==============  ===================
SS      238.9           103.8
TT      183.0           78.7
FF      153.4           65.5
======  ==============  ===================

The model check of flow-20 passed at every corner. Its worst slacks per interface at SS
(model, routed netlist, difference)::

  memory_out   min      157.3     123.8    33.5
  ring_out     max     2758.6    2770.2   -11.6
  tex_valid    max      321.4     331.6   -10.2
  tex_valid    min      332.0     204.3   127.7
  req_valid    max      548.5     548.5     0.0
  mem_fill_data max      373.3     373.3     0.0

Inputs match exactly, clock-to-output is 10 to 12 ps pessimistic, and hold at the outputs
is optimistic in the model, as on flow-16. The sections below keep the flow-16 run's
arc table and its failing-input check.

Liberty against the routed paths (flow-16)
------------------------------------------

The routed figures come from report_checks on 6_final.odb with its SPEF and the func
hand-off constraints, without driving cells and at nominal delay, because
write_timing_model sets derates aside. The last column is the sign-off's view of the same
path (project constraints with the reference pin, 5% derates, BUFx4 drivers). Setup and
hold are the Liberty check values, and for the routed path the data delay less the
capture latency plus the register's own check.

=============================  ===============  ===============  ==================
arc                            Liberty (ps)     routed (ps)      sign-off slack (ps)
=============================  ===============  ===============  ==================
SS clk to tex_valid, 4 fF      757.1            746.6            208.6
SS req_valid setup             -127.7           -127.7           456.7
SS req_valid hold              168.3            168.3            86.5
SS mem_fill_data setup         -132.9           -132.9           333.6
SS mem_fill_data hold          223.9            223.9            38.2
FF clk to tex_valid, 4 fF      458.1            455.6            410.9
FF req_valid setup             -117.2           -117.2           563.6
FF req_valid hold              142.1            142.2            27.1
FF mem_fill_data setup         -117.2           -117.2           438.7
FF mem_fill_data hold          161.3            161.3            10.3
=============================  ===============  ===============  ==================

Inputs match to the tenth of a picosecond. The clock-to-output tables are 3 to 11 ps
pessimistic. The check session puts the model in a shell with the block's ports and
compares worst slacks per interface (log check_model_SS.log)::

  texel        max      234.7     246.5   -11.8
  texel        min       89.2      61.3    27.9
  memory_out   max      209.8     229.4   -19.6
  memory_out   min      131.4      97.2    34.2
  tex_valid    min      427.8     239.6   188.2

Hold at the outputs is optimistic in the model, by 28 to 34 ps per interface at SS (15 to
18 ps at FF) and by 188 ps on tex_valid, whose late path runs from the reset synchronizer
and whose early path from its own flop. write_timing_model writes one clock-to-output table
for each output, from its late paths, so the model cannot carry output hold. The check
exempts that row and prints it, and the integration notes send hold at the outputs to the
netlist with SPEF.

Hand-off SDC against the project's constraints
----------------------------------------------

On the routed netlist with SPEF, the hand-off SDC gives every interface the sign-off's
slack shifted by the same amount, 20.3 ps at SS, 13.1 ps at FF and 7.9 ps for ring_clk at
SS. The reference pin that the sign-off's helper picks (cdc.counter[20] at SS) carries its
late, derated arrival (337.4 ps), while the hand-off numbers count from the mean as the
specification defines the budget. Inputs therefore show more slack under the hand-off SDC
and outputs less.

Checks seen to fail
-------------------

The check was run once on a copy of the SS views with a broken SDC (an output budget
written as budget plus arrival, a misspelt port pattern, the installed helper sourced) and
an FF model named as the SS one. It failed on every fault::

  FAIL: .../enif_tc_func_SS.sdc depends on the installed helper or the environment: source /opt/signoff/sdc.tcl
  FAIL: read_sdc: [WARNING STA-0366] port 'mem_request_addr*' not found.
  FAIL: texel max slack -445.9 ps against 208.6 ps
  FAIL: model is optimistic: memory_out max slack 468.7 ps against 229.4 ps

Not checked
-----------

- Shift mode is checked only for names and warnings, because OpenSTA passes no clock edge
  through a clock gate held open by scan_en. No shift Liberty is written.
- The LEF was read by the model check but not compared with the GDS pin by pin.
- Every path through a bank uses its typical view in all three models, and write_timing_model
  drops the 10% derate on it, so those figures are estimates.
- The netlist was not simulated, and no equivalence check was run against 6_final.v.

Views of flow-26 (release 1.2)
------------------------------

``make handoff`` on flow-26's database (the ECO rerun of flow-25's build) took 11 minutes for
both revisions on two threads, and the release run of release 1.2 (clean checkout of
0fbec4d) built the views again after its ``make signoff``. Every extraction, model and
check session passed. The outline changed, so the LEF abstract and the GDS replace
release 1.1's at the top level.

=========================  ==========  =====================================================
file                       bytes       made by
=========================  ==========  =====================================================
enif_tc.gds                59,359,906  copy of 6_final.gds
enif_tc.lef                146,480     write_abstract_lef -bloat_occupied_layers
enif_tc.v                  6,529,081   write_verilog without the physical-only cells
enif_tc.spef               71,629,411  extract_parasitics, SS session, read by every corner
enif_tc_SS.lib             720,393     write_timing_model, SS session
enif_tc_FF.lib             718,508     write_timing_model, FF session
enif_tc_TT.lib             719,141     write_timing_model, TT session
enif_tc_func_{SS,FF,TT}    5,503 to    scripts/handoff_sdc.tcl
enif_tc_shift_{SS,FF,TT}   5,520
=========================  ==========  =====================================================

Mean clock arrivals at the port registers: clk 240.9, 186.3 and 157.3 ps, ring_clk 123.2,
91.9 and 75.3 ps at SS, TT and FF. The port slacks with the project's constraints and with
the hand-off SDC differ by the distance of the reference register from the mean, as
before (16.6 ps at SS and 10.2 ps at FF on clk ports)::

  SS  interface    path      here reference   delta
      request      max      423.3     406.7    16.6
      memory_in    max       42.5      25.9    16.6
  FF  request      min       18.5       8.3    10.2
      memory_in    min       23.5      13.3    10.2
