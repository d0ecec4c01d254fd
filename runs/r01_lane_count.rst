R01: first synthesis and the lane count
=======================================

We synthesized the complete RTL of commit 9c94462 at the slow corner (LVT and SLVT, the three macros'
Liberty last) with ``tools/synth.tcl`` and four threads, once for each lane count below. Only
``LANES`` in ``rtl/drsd_pkg.sv`` changed between the runs.

=====  ======  =========  =============  ================================
LANES  Cells   Registers  Area (um2)     Synthesis estimate at 904.22 ps
=====  ======  =========  =============  ================================
3      60,624  13,487     21,052.8       missed by 11 ps
4      64,908  14,188     21,671.8       met with 8 ps to spare
5      68,160  14,890     22,188.7       met with 6 ps to spare
=====  ======  =========  =============  ================================

The area includes the 21 macros (12,533 um2). One lane costs about 3,800 cells. The plan's 50,000 placed
cells lie below every accepted lane count, so we set ``LANES = 3``, the nearest. We did not pad or cut any
function to move the count. The verifier (slots, DFT, SSS with eight hypotheses per read, CRS) and the
crossing buses take most of the cells that the plan's estimate did not foresee.

Three lanes give 3 correlations per 130-cycle pass, 25.52 M/s at 1105.92 MHz, against the 23.04 M/s that
four carriers need. The bench's workload run measured 25.46 correlations per microsecond on the RTL with
three lanes (sign-off bench, ``FIGURE correlations_per_us``).

Not checked here: timing after placement (see R02).
