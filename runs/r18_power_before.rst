R18: power and hold cells of release 1.2, before the power revision
===================================================================

The next all-layer revision of both revisions is for power. This record measures release 1.2 before any
change: where the power of the workload goes, why the layouts carry 4,530 and 5,252 hold cells, and how far the
estimate that we use before routing lies from the sign-off.

Inputs
------

- The layouts and sign-off reports of record R17 (`make signoff SIGNOFF_ARGS=--release` in a clean clone of
  commit 3b2fc2c): the base (build/flow) and metal revision 1 of the final drop (build/final_m1), with the final
  drop of release 1.1 (build/final_drop), whose cells and wires metal revision 1 keeps but for its 162 spares.
- Power: the sign-off's power check (report.json figures, power/instances.tsv), on the workload runs at SS
  (test=workload for the base, test=csi_workload for the final drop). Per instance power is summed by cell
  class and by unit with `scripts/power_breakdown.py`, which takes each cell's unit from `scripts/unit_size.py
  --instance-map` on the same netlist.
- Hold cells: `make hold-buffers` (scripts/hold_buffers.tcl and .py) on the finished layouts, with the
  sign-off's own hold slacks of every endpoint.

Power by group
--------------

Sign-off figures in mW. The macro group holds a fixed adder that the limits give each macro on top of its
Liberty view (0.4 mW per history macro, 2 mW per other macro, 16.4 mW for the 21 macros), which no layout change
can move. Internal, switching and leakage are of the Liberty views alone.

==========================  =========  =========================
Group                       Base       Metal revision 1
==========================  =========  =========================
total (power_mw)            40.60      41.22
macro (with 16.4 adder)     21.76      21.76
sequential                  10.95      11.47
clock                       4.50       4.42
combinational               3.39       3.57
internal                    15.75      16.05
switching                   4.28       4.43
leakage                     4.17       4.33
==========================  =========  =========================

Without the adder the base burns 24.2 mW, and the 10% asked (36.5 mW in all) is 4.1 mW of those 24.2, a sixth.

Power by cell class and unit
----------------------------

`scripts/power_breakdown.py table` on the sign-off's power/instances.tsv, in mW of the Liberty views (the
macro adder left out). Base:

======================  ======  ========  =========  =======  ======  =====
Class                    Cells  Internal  Switching  Leakage   Total  Share
======================  ======  ========  =========  =======  ======  =====
clock tree buffers         716     1.748      2.713    0.026   4.487  18.5%
clock gates                 26     0.013      0.001    0.001   0.015   0.1%
flip-flops and latches   13918    10.313      0.311    0.323  10.947  45.2%
hold cells                4534     0.022      0.016    0.020   0.057   0.2%
repair buffers            4525     0.041      0.166    0.277   0.484   2.0%
spares                     714     0.000      0.000    0.006   0.006   0.0%
macros                      21     2.617      0.040    2.707   5.364  22.2%
logic                    46752     0.998      1.030    0.813   2.840  11.7%
fill and tap cells      417043     0.000      0.000    0.000   0.000   0.0%
======================  ======  ========  =========  =======  ======  =====

===============================  ======  ========  =========  =======  =====  =====
Unit                              Cells  Internal  Switching  Leakage  Total  Share
===============================  ======  ========  =========  =======  =====  =====
history                            4259     3.473      0.166    2.149  5.789  23.9%
correlator array                  13595     3.676      1.180    0.239  5.095  21.1%
clock tree                          716     1.748      2.713    0.026  4.487  18.5%
verifier job list and scheduler    8814     2.518      0.024    0.123  2.666  11.0%
cell state                         2357     0.837      0.004    0.551  1.392   5.8%
report port                        4080     1.283      0.000    0.050  1.332   5.5%
APB registers and crossings        5332     0.756      0.001    0.138  0.896   3.7%
peak picker                        1883     0.657      0.000    0.032  0.690   2.8%
hold and repair buffers            9059     0.063      0.182    0.297  0.542   2.2%
pass scheduler                     2056     0.358      0.005    0.048  0.412   1.7%
DMTC timer                         1168     0.378      0.000    0.025  0.403   1.7%
verifier SSS detector              8173     0.000      0.000    0.191  0.191   0.8%
verifier RAM wrapper                162     0.000      0.000    0.131  0.131   0.5%
verifier CRS detector              5437     0.000      0.000    0.105  0.105   0.4%
verifier DFT engine                3391     0.000      0.000    0.060  0.060   0.2%
spare cells                         714     0.000      0.000    0.006  0.006   0.0%
reset synchronizers                   6     0.003      0.000    0.000  0.003   0.0%
scan lockup latches                   2     0.001      0.000    0.000  0.001   0.0%
verifier clock gate                   2     0.000      0.000    0.000  0.001   0.0%
fill and tap cells               417043     0.000      0.000    0.000  0.000   0.0%
===============================  ======  ========  =========  =======  =====  =====

Metal revision 1 of the final drop:

======================  ======  ========  =========  =======  ======  =====
Class                    Cells  Internal  Switching  Leakage   Total  Share
======================  ======  ========  =========  =======  ======  =====
clock tree buffers         728     1.541      2.835    0.028   4.404  17.7%
clock gates                 36     0.014      0.001    0.001   0.016   0.1%
flip-flops and latches   15052    10.790      0.326    0.352  11.468  46.2%
hold cells                5256     0.020      0.016    0.025   0.062   0.2%
repair buffers            4887     0.047      0.181    0.315   0.542   2.2%
spares                     714     0.002      0.002    0.006   0.010   0.0%
macros                      21     2.612      0.038    2.707   5.358  21.6%
logic                    50047     1.023      1.033    0.900   2.956  11.9%
fill and tap cells      386651     0.000      0.000    0.000   0.000   0.0%
======================  ======  ========  =========  =======  ======  =====

===============================  ======  ========  =========  =======  =====  =====
Unit                              Cells  Internal  Switching  Leakage  Total  Share
===============================  ======  ========  =========  =======  =====  =====
history                            4206     3.475      0.176    2.151  5.803  23.4%
correlator array                  13901     3.708      1.185    0.249  5.142  20.7%
clock tree                          728     1.541      2.835    0.028  4.404  17.7%
verifier job list and scheduler    9806     2.601      0.027    0.143  2.771  11.2%
cell state                         3118     0.987      0.003    0.562  1.552   6.3%
report port                        3918     1.287      0.000    0.051  1.338   5.4%
APB registers and crossings        6818     0.976      0.002    0.181  1.159   4.7%
peak picker                        1931     0.660      0.000    0.033  0.693   2.8%
hold and repair buffers           10143     0.067      0.197    0.340  0.604   2.4%
pass scheduler                     2066     0.359      0.006    0.051  0.415   1.7%
DMTC timer                         1159     0.382      0.000    0.029  0.411   1.7%
verifier SSS detector              8261     0.000      0.000    0.169  0.169   0.7%
verifier CRS detector              6308     0.000      0.000    0.133  0.133   0.5%
verifier RAM wrapper                163     0.000      0.000    0.131  0.131   0.5%
verifier DFT engine                3332     0.000      0.000    0.072  0.072   0.3%
spare cells                         714     0.002      0.002    0.006  0.010   0.0%
reset synchronizers                   6     0.003      0.000    0.000  0.003   0.0%
verifier g_csi_context[0]           128     0.000      0.000    0.002  0.002   0.0%
verifier g_csi_context[1]            31     0.000      0.000    0.001  0.001   0.0%
scan lockup latches                   2     0.001      0.000    0.000  0.001   0.0%
verifier clock gate                   2     0.000      0.000    0.000  0.000   0.0%
fill and tap cells               386651     0.000      0.000    0.000  0.000   0.0%
===============================  ======  ========  =========  =======  =====  =====

What burns it:

- Flip-flops, 10.9 mW. An SDFHx1 whose clock runs every cycle burns 1.17 uW at SS, almost all of it
  internal power on its clock pin, whether its data moves or not. Only the verifier's SSS, CRS and DFT
  registers (3,635 flip-flops, 0.024 uW each) sit behind a clock gate that is mostly shut. The correlator's
  2,656 flip-flops are behind a gate too, but it is open in 520 of 576 cycles. The other 9,600 or so run every
  cycle: report port, verifier slots and job list, history writer, APB registers (on the 100 MHz clock, 0.5 uW
  each), peak picker, cell state, DMTC timer and scheduler. A carrier's sample comes once in 576 cycles, and
  synthesis built every load enable of these registers as a multiplexer in front of D: 11,049 AO32x1 cells.
- Clock tree, 4.5 mW: 708 buffers (447 BUFx8 and 255 BUFx12 burn 4.3 mW), which drive the clock pins of all
  13,916 flip-flops every cycle.
- Macros, 5.4 mW of Liberty (leakage 2.7 mW, clock pins 2.6 mW, the banks already behind their gates), plus the
  fixed 16.4 mW.
- Logic 2.8 mW, repair and port buffers 0.5 mW. The 4,530 hold cells burn 0.06 mW: they are a matter of area
  and count, not of power.

Hold cells
----------

`make hold-buffers` counts 4,530 hold cells in the base (3,688 from the repair after the clock tree at a 15 ps
margin, 811 on global routes at 10 ps, 31 from the routed ECO at 6 ps) on 4,298 endpoints, and 5,252 in release
1.1's final drop (4,224, 783 and 245) on 4,776 endpoints. The specification's 4,821 for the base was counted on
release 1.0's layout (R09); 1.1 and 1.2 carry 4,530. Hold is timed at FF in the endpoint's mode (shift for scan
inputs), with the sign-off's 8 ps uncertainty.

By path class (cells / endpoints):

=====================  =============  =============
Class                  Base           Final drop
=====================  =============  =============
scan shift (SI)        3,390 / 3,187  3,685 / 3,491
functional data (D)    471 / 436      673 / 435
clock-domain crossing  41 / 43        244 / 244
macro input            628 / 632      650 / 606
all                    4,530 / 4,298  5,252 / 4,776
=====================  =============  =============

By cause (endpoints / cells). Margin: the path without its hold cells meets hold at 0 ps but not at the margin
of the repair that placed them. Short path: it fails even with no skew. Skew: it meets with no skew and fails
with the skew between its launch and capture clocks. Met without: it meets the margin without its cells.

===========  =============  =============
Cause        Base           Final drop
===========  =============  =============
margin       3,148 / 3,293  3,425 / 3,581
skew         544 / 636      701 / 1,008
short path   245 / 214      319 / 294
met without  361 / 387      331 / 369
===========  =============  =============

- Scan shift is three quarters of the cells. A link from one flip-flop's QN to the next one's SI has about 31 ps
  of data delay against 6.3 ps of hold time, 8 ps of uncertainty and about 5 ps of skew, so it meets at 0 ps but
  not at the 15 ps margin. Of the base's 3,187 shift endpoints, 3,056 join flip-flops on different clock leaves
  (median skew 5.2 ps) and 130 join flip-flops of one leaf (0.4 ps). The chains are stitched by location before
  the tree exists, so most links cross leaves.
- Short paths are the macro inputs alone (50 ps hold time in the views): 487 base endpoints fail even at 0 ps.
- Skew: 205 functional endpoints launched from input ports (rx and APB, minimum input delay 0 at the mean clock
  arrival, capture clocked about 22 ps later), 242 macro inputs, and in the final drop 230 status-crossing
  snapshot registers that only shift mode times (about 44 ps between the trees).
- 338 of the base's 387 cells on endpoints that meet without them come from the repair on global routes.

Endpoints whose path without its hold cells falls below a margin (flow FF timing):

======  =====  ==========
Margin  Base   Final drop
======  =====  ==========
15 ps   4,076  4,574
10 ps   1,943  2,539
5 ps    1,193  1,451
0 ps    789    1,020
======  =====  ==========

Sign-off FF slack on the endpoints with hold cells: none below 0 ps in either revision. In the base 3,900 of the
4,298 keep more than 20 ps at every corner and in both modes, 206 more than 40 ps and 32 (macro inputs) more than
60 ps, so most cells buy margin that sign-off does not need.

Flow against sign-off, FF slack of the same endpoints (sign-off less flow, ps):

==========================  =====  ===  ====  ====  ====
Endpoints                   Mean   SD   Min   5%    Max
==========================  =====  ===  ====  ====  ====
base, all                   -0.6   0.8  -5.0  -2.1  +8.0
base, shift                 -0.4   0.4  -2.7  -1.0  +4.2
base, func                  -1.2   1.2  -5.0  -2.9  +8.0
final drop, all (fix's)     -0.4   1.8  -6.6        +16.2
==========================  =====  ===  ====  ====  ====

The final drop's sign-off is that of metal revision 1 (R17); its largest differences come from the fix's
rerouted nets. On the final drop the flow reads at most 5 ps more hold than sign-off but for the fix's nets.

Estimate before routing
-----------------------

The estimate that judges an idea before routing (the workload's activity from a simulation of the netlist
after the clock tree, with placement parasitics, at SS) is calibrated against these sign-off figures in record
R19, with the changes it judged.

Targets of the revision
-----------------------

- Power at most 36.5 mW for the base and 37.1 mW for the final drop (10% below 40.6 and 41.2).
- Hold cells at most half of release 1.1's: 2,265 for the base (half of the 4,530 measured here, below the
  2,410 that half of the specification's R09 count gives) and 2,626 for the final drop (half of 5,252).

What we try
-----------

- Clock gating in synthesis for the register banks that load once in many cycles, with the gates' test enable
  on `scan_en` so that shift and the equivalence proof in functional mode stay as they are.
- Scan chains stitched again once the tree stands, leaf by leaf, so that a shift link crosses leaves once a
  leaf.
- The hold margin of every repair set from the comparison above: 8 ps (5 ps of difference plus the 3 ps asked),
  10 ps at macro inputs, in place of 15 and 10 before routing and 6 in the ECO.
