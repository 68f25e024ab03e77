flow-28: the mended crossings and the 350 ps insertion delay
===========================================================

``make gds`` on the RTL with the mended core-reset acknowledges (195034d) and the flow of
694cf0c, build/ linked to an empty folder, 8 flow threads. Synthesis, placement and the
tree run again from scratch. The clock stage now puts LVT BUFx4 insertion buffers between
the clock pin and the trunk (flow/scripts/cts_post.tcl), and the ECO stage trims their
threshold voltage on the extraction (flow/scripts/insertion_trim.tcl).

The first start was stopped in the repair after the tree. Its threshold-voltage stage read
-124.4 ps and left -25.4 ps, and repair_timing then worked on 265 endpoints at -24.9 ps,
all of them scan_en into the ring-domain scan flops::

  79* | 1 | 54 | 1 | 2 | 0 | +0.0% | -24.880 | -24.9 | -2640.4 | 265 | cdc.hold_mode\[1\]$_DFFE_PP_/SE

The flow SDC gives scan_en nine core periods inside clk, but into ring_clk the crossings'
one-period set_max_delay applied, and its input delay counts from the mean clk arrival,
which the insertion buffers had moved 110 ps later. The flow mode now gives scan_en nine
periods into ring_clk too (constraints/enif_tc_common.sdc). The sign-off never times this
path: func holds scan_en at 0 and shift at 1. The run started again from synthesis.

Placement, tree and global route
--------------------------------

::

  place: worst slack -26.3 ps before the swaps
  place after swap: SLVT 1934, LVT 9738, RVT 25321 of 36993 cells (SLVT 5.2%)
  [INFO FLW-0118] 4 insertion buffers, mean register arrival 348.4 ps at SS
  cts: worst slack -13.4 ps before the swaps
  cts after swap: SLVT 2959, LVT 9880, RVT 25266 of 38105 cells (SLVT 7.8%)
  CLOCK_SLEW_TT wires: set_wire_rc -clock -resistance 5.13971E-02 -capacitance 1.44549E-01
  CLOCK_SLEW_TT pins 5930 worst 43.4 ps at stage_t.g_register[0].lane_fields[54]$_DFF_P_/CLK, limit 45 ps, 0 over

- The clock stage inserted 847 hold cells. Its TT slew step now reads the platform's clock
  wire value, as when its 45 ps stop was derived, and passed with 1.6 ps to spare. The
  sign-off then read 43.7 ps on the extraction, so on this tree the estimate and the
  extraction agree within 1%, where flow-20's differed by 28%.
- Global route: no overflow, 27.18% usage. Setup +16.5 ps after repair, 47 more hold
  cells. Detailed route ended with no violation.

ECO stage
---------

::

  eco: worst slack -26.0 ps before the swaps
  eco pass 3: 2 paths under 13 ps, 6 cells swapped, worst slack 18.0 ps
  [INFO FLW-0122] Insertion: 4 buffers, mean arrival -10.2 ps from the target before the trim
  [INFO FLW-0123] clock_insertion_0 to BUFx4_ASAP7_75t_R, mean arrival +0.6 ps from the target
  [INFO FLW-0124] Insertion: mean arrival 350.6 ps at SS after the trim

The extraction read the mean 10.2 ps below the placement estimate, and one insertion buffer
to RVT brought it to 350.6 ps. The repair then added 13 slew buffers and 17 hold cells and
rerouted 56 nets (hold -1.8 to +6.1 ps, setup +18.0 ps).

Result
------

Sign-off (``signoff run`` of enif_tc_950 and enif_tc on this build): SIGNOFF PASS for
enif_tc_950 (30 passed). enif_tc failed only its faults check, because the fault
modes_loaded_no_reset no longer applied to the mended RTL; written again, the faults check
passes 6 of 6. Own checks (``make own-checks``) pass.

=====================================  ============  ============
figure                                 flow-27       flow-28
=====================================  ============  ============
setup, func, SS, 950 MHz               +12.4 ps      +17.9 ps
setup, func, SS, 850 MHz               +136.4 ps     +141.9 ps
hold, func, FF                         +5.8 ps       +6.1 ps
clk mean arrival, SS (sign-off)        241.0 ps      351.0 ps
clk mean arrival, TT / FF (sign-off)   186.1 / 156.9 265.8 / 218.2 ps
clk skew, sign-off / measure.py        60.5 / 71.2   68.7 / 73.7 ps
port skew (sign-off)                   not recorded  36.9 ps
clock-pin slew, TT                     32.1 ps       43.7 ps
standard cells (measure.py)            5,462 um2     5,459 um2
hold cells                             820, 83.7     911, 93.0 um2
SLVT share (measure.py)                8.9%          7.6%
power at 950 MHz                       70.50 mW      70.57 mW
clock power at 950 MHz                 6.58 mW       6.63 mW
IR drop at 950 MHz                     0.37%         0.39%
=====================================  ============  ============

The insertion buffers are common to every register, so skew and internal slack do not see
them. The new tree came out with 8 ps more skew and 11.6 ps more clock-pin slew than
flow-27's, which was not traced further: both stay inside their limits (80 and 60 ps).
measure.py's skew, which counts the banks, is 6.3 ps under its limit.
