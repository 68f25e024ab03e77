synth-sizing: TAG_SETS from the synthesized cell count
======================================================

We synthesized the full top with the flow's own synthesis (flow/config.mk, ABC speed
script, LVT first, WC corner) at both ends of the accepted range of ``TAG_SETS``. The
16-set figure is the base flow's synthesis of commit f7978e8. The 8-set figure is a side
run of the same files with ``VERILOG_TOP_PARAMS = TAG_SETS 8``, 4 threads, build folder
build/flow_sets8. That run keeps the 256x128 banks and uses half of their words, so its
macro area is the same; the 64x256 banks that 8 sets would allow were not tried.

=========  ======  =====================  =====  ===================
TAG_SETS   cells   standard cells (um2)   flops  tag flops (planned)
=========  ======  =====================  =====  ===================
16         37,620  4,361                  5,918  2,688
8          27,803  3,239                  4,629  1,408
=========  ======  =====================  =====  ===================

Standard-cell area is the chip area less the eight banks (8 x 16.72 x 84 um = 11,236 um2).
The plan counted on about 48,000 cells. The largest accepted setting, 16 sets, gives
37,620 at synthesis, so ``TAG_SETS`` stays at 16 and the planned size is corrected to
about 37,600 cells at synthesis. Scan, the clock tree and repair bring the placed count
to about 42,000 (flow-06 and later runs in runs.csv). No logic was added or removed to
move the count.

The earlier synthesis of commit c70b133, before the mode set crossed slot by slot, gave
37,279 cells and 5,897 flops; the slot transfer added 133 core-domain flops and removed
112 ring-domain ones.
