cts-07: clock-pin slew at the typical corner
============================================

Sign-off holds every register's clock pin to 60 ps at TT. flow-20 met every other clock
bar and missed this one on a single pin::

  slew/func/TT  85.854 ps (at most 60), stage_output.tex_trilinear$_SDFF_PN0_/CLK; 1 of 5922 pins over

Cause
-----

The flow loads only the slow and fast corners, so neither the tree builder nor the repair
saw the typical limit. A script over flow-20's 4_cts.odb listed, for each clock net, the
register clock pin farthest from its driver. The worst was this one::

  59.6 um  clkbuf_2_0_0_stage_output.output_clk (BUFx8, SLVT)  1 register, stage_output.tex_trilinear
  53.9 um  clkbuf_4_3__f_stage_output.g_merge[1].lane_gate.gated_clk (BUFx12)  6 registers
  47.8 um  clkbuf_leaf_52_clk_regs (BUFx12)  5 registers
  43.8 um  clkbuf_4_13_0_stage_f.g_gate[1].lane_gate.gated_clk (BUFx8)  5 registers

clkbuf_2_0_0_stage_output.output_clk is a branch buffer of the output stage's gated tree.
Its other loads are the buffers below it, and the tree builder hung the one flop
tex_trilinear straight on it, 59.6 um away. cts_post.tcl's leaf-buffer step moves only a
driver whose loads are all registers, so it left this one where it was.

Change
------

flow/scripts/cts_post.tcl, step FAR REGISTERS: a register whose clock pin is more than
35 um from its driver gets a leaf buffer of its own (BUFx4, SLVT, the last of
CTS_BUF_LIST), fed from the same net and placed at the register. Far registers within
10 um of each other share one. The buffer brings such a register, which sat one level or
more above its neighbours, nearer their arrival.

flow/scripts/cts_slew_tt.tcl is a new step of the cts stage (flow/flow.mk). It reads
4_cts.odb with the TT libraries alone, estimates the placed wires at the platform's clock
resistance, and stops the flow when a clock pin passes CTS_CLOCK_SLEW_PS (45 ps). On
flow-20's tree the estimate read 67.0 ps for the pin that the extraction gives 85.9 ps, a
ratio of 1.28, so 45 ps at this stage stands for about 58 ps at sign-off.

The check was run on flow-20's own 4_cts.odb, the bad input, and failed as it should::

  CLOCK_SLEW_TT pins 5930 worst 67.0 ps at stage_output.tex_trilinear$_SDFF_PN0_/CLK, limit 45 ps, 1 over
  [ERROR FLW-0071] 1 clock pins over 45 ps at TT

Result at the clock-tree stage
------------------------------

Each attempt ran ``make cts`` from flow-20's placement on 5 threads in a work area of its
own (3.5 minutes), then flow/scripts/cts_measure.tcl as in cts-01 to cts-06 (global route on
the router's layers, arrivals in one session a corner). flow-20's own 4_cts.odb, measured
the same way, is the baseline.

===================================  =========  =========  =========  =========
figure (clock-tree stage, SS)        flow-20    cts-07a    cts-07b    cts-07c
===================================  =========  =========  =========  =========
leaf buffers added                   0          9          9          9
feed of the new buffer               none       output     see below  see below
TT clock-pin slew, estimate (ps)     67.0       41.9       41.9       41.9
latest register (ps)                 313.8      345.2      347.6      312.3
mean (ps)                            285.3      284.6      284.6      285.8
skew (ps)                            53.8       82.2       84.8       53.2
port-register spread from mean (ps)  26.2       44.9       21.0       24.2
skew at FF (ps)                      n/a        n/a        62.4       56.4
setup WNS at global route (ps)       -57.4      n/a        -26.5      -59.5
hold buffers                         2954       n/a        2959       2959
===================================  =========  =========  =========  =========

- cts-07a fed every new buffer from its driver's output. Eight of the nine far registers
  then sat one buffer below their neighbours and became the latest of the tree.
- cts-07b fed a leaf's buffer from the leaf driver's input (beside it) when the driver had
  no buffer among its loads. Two registers under stage_f's gated tree, whose driver clocks
  buffers and registers alike, still came 35 ps late (347.6 ps).
- cts-07c, the one in the flow: fed from the driver's input whenever the driver also
  clocks registers near it, and from its output only where the far registers are the only
  registers on a net of buffers (tex_trilinear under clkbuf_2_0_0_stage_output.output_clk,
  now at 297.7 ps). Latest, skew and port spread are within 2 ps of flow-20's, and the worst
  estimated TT pin is a bank's clock, which joins its leaf 18.6 um away and read 41.9 ps on
  flow-20's tree as well::

    [INFO FLW-0058] 9 leaf buffers for registers far from their drivers
    CLOCK_SLEW_TT pins 5930 worst 41.9 ps at g_bank[0].bank_pair.bank_h1.macro/clk, limit 45 ps, 0 over

The measurements at this stage are estimates. The routed and extracted figures are those
of the release run (README).
