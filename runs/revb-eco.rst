revb-eco: revision B patched into flow-16's routed database
============================================================

Revision B is built by ``make revb-eco`` (flow/revb.mk) from revision A's
6_final.odb. The stage runs in four steps.

- ``revb-synth`` synthesizes the patched RTL copy with revision A's settings in the
  flow variant revb, so its 1_2_yosys.v is files.synth of enif_tc_revb.
- flow/scripts/revb_netlist.tcl writes revision A's routed netlist, and
  flow/scripts/revb_patch.py computes the patch. It puts the routed netlist, the new
  synthesis and a cofactor of the synthesis into one network and lets ABC merge every
  pair of nets it proves equal (strash, fraig). The cofactor holds each new register at
  the value that switches the change off, a constant or an existing register. A net of
  the synthesis that has no equal in the routed netlist, but whose cofactor does, is a
  changed version of that routed net, which is then driven anew by a copy of the new
  logic. Each round ends with the same proof over all 7,424 compared endpoints.
- flow/scripts/revb_eco.tcl applies the patch, places each new cell at the centre of
  its neighbours, puts the new flop on its anchor's clock leaf and right after it in
  its scan chain, legalizes with every unchanged cell locked, repairs slew, setup and
  hold with revision A's extracted parasitics on all untouched nets, routes the
  touched nets, extracts again, restores the fillers that no changed cell overlaps and
  fills the gaps.
- The flow's own final and GDS steps then run in the revb variant.

The runs below were made on flow-16's database (the RTL of commit 7c44326) with
eco/enif_tc_revb.patch applied to that same RTL, so that the patch holds revision B's
change alone. HEAD's RTL also registers the miss queue head, which flow-16 lacks.

Patch
-----

======================================  ===================  ===================
figure                                  first try            eco/enif_tc_revb.patch
======================================  ===================  ===================
new registers                           2                    1 (stage_t.t_replay)
change switched off by                  both flops at 0      t_replay = t_collide
endpoints that differ before the patch  121                  120
nets driven anew                        6                    1
endpoints given their own copy          0                    3
cells added by the patch                41                   114
cells removed by the sweep              7                    1
rounds to a full proof                  2                    4
======================================  ===================  ===================

The first try was a throwaway change of our own (a compare flop at T and a flag at I),
used to build the stage before the patch existed. It was never committed.

With the patch, no constant of t_replay switches the change off (120 endpoints still
differed with t_replay at 0), because t_replay replaces t_collide in the issue
decision. The stage now also tries the three registers whose inputs are nearest to the
new one's on 256 random patterns, and t_replay = t_collide leaves 2 endpoints. Those two
(``request_input.ready``, where f_replay replaces f_collide in the req_ready drop, and
``sched.issued[1]``) and then ``tags.hit[6]`` get their own copy of the new cone. Those
copies make most of the 114 cells, against 28 cells and the flop in the synthesis of
the change itself.

Placement and repair
--------------------

::

  [INFO FLW-0093] stage_t.t_replay$_DFF_P_ on leaf clknet_4_13__leaf_stage_t.g_gate\[0\].lane_gate.gated_clk
  [INFO FLW-0096] stage_t.t_replay$_DFF_P_ joins chain 5 after stage_t.t_collide$_DFF_P_
  [INFO FLW-0097] Scan chain 5: 370 flops
  [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
       0* | ... |  -12.879 | ... | tags.entry_key\[708\]$_DFFE_PP_/D
    final | ... |   10.381 | ... | stage_f.g_register\[0\].lane_fields\[188\]$
  [INFO RSZ-0032] Inserted 19 hold buffers.
  [INFO FLW-0099] 114 patch cells, 308 nets to route

The 114 cells legalized with a largest move of 14.4 um, and 137 cells with the repair
buffers with 19.7 um. The chains hold 368 to 370 flops on clk and 364 on ring_clk
(1.6% apart). The worst hold miss before repair, -33.2 ps, was the new scan link from
t_replay into the SI of the next flop of chain 5. Setup went from -12.9 ps (flow-16's
own miss) to +10.4 ps, but the patched nets had no wires then, so that figure rests on
wire-load estimates for them.

What failed
-----------

Detailed route did not finish. Its first iteration routed every net again, not only
the 308 touched ones, and ended with 1,526,583 violations after 14.6 minutes at about
17.5 GB. The tool then printed 131 ``Error2: bp.y() >= ep.y()`` lines and
``checkConnectivity break, net scan_out3_buffer_net`` and crashed (segmentation fault,
make error 139). The throwaway patch's first attempt showed the same full reroute
(598,437 violations at 50% of the first iteration) and was stopped.

So no revision B database exists yet, and these were not run: the final and GDS steps,
``signoff run signoff/enif_tc_revb.toml``, the frozen check's cells_added and
cells_moved, timing after routing, and ``make own-checks-revb``. The new frozen-check
was run on its own. It passes on revision A's database against itself (8 macros,
43,957 supply shapes) and fails on a copy with one bank moved 0.54 um
(tests/faults/revb_macro_moved.tcl) and on one with one VDD shape removed.

Next, in this order:

- Start from the routed 5_route.odb rather than 6_final.odb (final_report removes
  routing obstructions and connects supplies again), and compare the guides that
  ``global_route -end_incremental`` hands to detailed route with the touched list.
- Destroy every signal wire and route again from the guides, which the tool notes
  report at about 20 minutes on a block of this size, at the cost of rerouting every
  net.
- Route the touched nets in a scratch session from the DEF, with the other nets made
  special, and splice their wiring back, as the tool notes describe.
