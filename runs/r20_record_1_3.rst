R20: record runs of release 1.3
===============================

The layouts of the power revision (R19, trial 12) signed off with `--record`, each revision in its own run.

Run
---

- A clean clone of commit 5babf6a with an empty build folder. `make -j 2 signoff-builds` built both revisions
  in about 5 minutes; their final DEFs equal trial 12's byte for byte (SHA-256 beginning 13171e30abde for the base
  and b85d4e9c6aa6 for the final drop). Then `signoff run signoff/drsd.toml --record` and `signoff run
  signoff/drsd_final.toml --record` ran side by side, each with its own output folder. This is not the one `make
  signoff` that the release asks for; that run, and the runs with `--release`, are still to come.
- The final drop's first run was stopped by the machine's out-of-memory killer 10 minutes in (its driver held
  7 GB beside the base's run and a hand-off build). It was started again with `-j 4` at 08:10, beside the base's
  run for its first 10 minutes, and had passed 25 checks (lock, size, structure, design, placement, frozen, equiv, lvs,
  parasitics, electrical, slack, corners, grid, power, exceptions, constrained, clocks, sdc, crossings, ir,
  coverage, rtl, bench, macros and routing) when this record was written; mutants, gatesim, drc and goals had not
  ended. Its verdict is not recorded here.
- Our own checks of the base (`make own-checks BUILD=build/flow`) and the pin identity of both layouts ran in the
  same clone after the base's sign-off. The base's pass: every floorplan rule (utilization
  40.2%, SLVT 9.1%, 16 chains, 768 spares), the clock report, the scan flush of the routed netlist along the
  chains of the second stitch (28,864 bits at each of two pclk offsets) and the four-state run. Both layouts pass
  the pin identity check, and a layout with one pin moved by 0.048 um is rejected. The final drop's own checks
  are below.
- `make handoff-all` on a second clean clone of 5babf6a, whose final DEFs are the same byte for byte, wrote all
  eleven views of each revision, drsd_spares.csv with 768 spare cells (672 gates and flip-flops free, 96 group
  ties) among them.

Base
----

::

    PASS  lock, size, structure, design, bench (16 of 16), coverage, placement, equiv (6 of 6), grid,
          parasitics, electrical (13 of 13), corners, slack (36 of 36), lvs (7 of 7), crossings (6 of 6), rtl,
          exceptions, constrained, clocks, sdc, macros, routing, drc, power, ir (2 of 2), mutants, gatesim
          (24 of 24), goals
    figures: synth_cells=49837 cell_area_um2=9649.4 wire_length_um=4.3905e+05 power_mw=33.338
             setup_slack_ns=0.038328 hold_slack_ns=0.006273
    SIGNOFF PASS drsd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

- Power 33.34 mW on the workload at SS, 17.9% below release 1.2's 40.60 mW (target at most 36.5 mW): clock 2.93,
  sequential 5.76, combinational 2.89, macro 21.76 (16.4 of it the fixed adder) mW.
- Static drop: VDD 2.11% (13.3 mV at cell-state register file 0), VSS 1.96% (12.4 mV), at most 2.7% asked.
- Mutants 27 of 30 (90%) and control 19 of 20 (95%); coverage 99.6% of lines and 98.8% of branches; workload
  25.46 correlations per microsecond.
- Hold cells 1,617 on 1,205 endpoints (release 1.2: 4,530), `make hold-buffers` with this run's timing: scan
  shift 176, functional data 904, crossings 40, macro inputs 497.

Worst slack by mode and corner (ps):

=====  ========  ========  ========  =======  =======  =======
Mode   Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
=====  ========  ========  ========  =======  =======  =======
func   +38.3     +196.0    +245.6    +28.3    +17.1    +9.8
shift  +114.2    +317.8    +428.8    +22.7    +13.3    +6.3
=====  ========  ========  ========  =======  =======  =======

The worst setup path runs from `u_history_writer.wr_count` to the pass scheduler's choice, and the worst hold
is a shift link at FF (scripts/worst_paths.py).

Power by class, against release 1.2's base (scripts/power_breakdown.py, Liberty views only, mW):

======================  ======  ========  =========  =======  =====  =====  ==========  ==========  ==========  =======
Class                    Cells  Internal  Switching  Leakage  Total  Share  Ref. cells  Ref. total  Difference   Change
======================  ======  ========  =========  =======  =====  =====  ==========  ==========  ==========  =======
clock tree buffers         936     0.997      1.749    0.047  2.793  16.5%         716       4.487      -1.693   -37.7%
clock gates                393     0.119      0.001    0.013  0.133   0.8%          26       0.015      +0.118  +796.4%
flip-flops and latches   13918     5.106      0.322    0.334  5.762  34.0%       13918      10.947      -5.186   -47.4%
hold cells                1621     0.027      0.007    0.015  0.049   0.3%        4534       0.057      -0.008   -14.7%
repair buffers            3161     0.043      0.212    0.138  0.393   2.3%        4525       0.484      -0.091   -18.9%
spares                     768     0.000      0.000    0.005  0.005   0.0%         714       0.006      -0.001    -8.8%
macros                      21     2.617      0.037    2.707  5.361  31.7%          21       5.364      -0.003    -0.1%
logic                    35574     0.888      0.982    0.571  2.442  14.4%       46752       2.840      -0.399   -14.0%
fill and tap cells      454915     0.000      0.000    0.000  0.000   0.0%      417043       0.000      +0.000      n/a
======================  ======  ========  =========  =======  =====  =====  ==========  ==========  ==========  =======

By unit, the registers that loaded once in many cycles lost most: report port -94.7%, peak picker -85.9%,
verifier job list and scheduler -80.2%, cell state -26.8%, correlator array -16.9% (its lanes stay busy in 520
of 576 cycles), clock tree -37.7%. The APB registers (1,603 flip-flops, on the 100 MHz clock), the DMTC timer
(332) and the pass scheduler (318) kept their power: synthesis put no gate ahead of any of their flip-flops.
Gated by synthesis in the base: verifier 4,180 flip-flops, report port 1,088, correlator 770 (beside 1,772 behind
its own gate), peak picker 500, cell state 325, history writer 256.

Final drop
----------

Checks passed so far: lock, size, structure, design, placement, frozen, equiv, lvs, parasitics, electrical, slack, corners, grid, power, exceptions, constrained, clocks, sdc, crossings, ir, coverage, rtl, bench, macros, routing. Not ended: mutants, gatesim, drc, goals.

- The same mutant check on the final drop's RTL passed in the CI run by hand on commit 55cec87 (`make ci`,
  `signoff run signoff/drsd_final.toml --only lock,design,bench,coverage,mutants`): 26 of 30 (86.7%) and 19 of 20
  (95%), as in release 1.2.
- Power 34.79 mW on the csi_workload run at SS, 15.6% below metal revision 1's 41.22 mW (target at most 37.1
  mW). The power check passed; the figure is the sum of its per-instance report and the 16.4 mW adder
  (scripts/power_breakdown.py), since the run's report.json is written at its end.
- Setup +86.5 ps at SS (worst path inside the verifier's DFT engine), hold +6.8 ps (shift FF).
- Hold cells 2,167 on 1,555 endpoints (release 1.1's final drop: 5,252): scan shift 258, functional data 998,
  crossings 142, macro inputs 769.
- Our own checks: scan flush of the routed netlist along the second stitch's chains (31,168 bits at each of two
  pclk offsets), four-state run, clock report and every floorplan rule pass but utilization, 44.3% against 47% to
  49%, which stands in signoff/pending. All 18 flip-flops of bit 5 are on the chains.

=====  ========  =======  =======  =======
Mode   Setup SS  Hold SS  Hold TT  Hold FF
=====  ========  =======  =======  =======
func   +86.5     +27.2    +15.7    +9.4
shift  +94.5     +23.9    +12.9    +6.8
=====  ========  =======  =======  =======

Power by class, against metal revision 1 of release 1.2 (Liberty views only, mW):

======================  ======  ========  =========  =======  =====  =====  ==========  ==========  ==========  =======
Class                    Cells  Internal  Switching  Leakage  Total  Share  Ref. cells  Ref. total  Difference   Change
======================  ======  ========  =========  =======  =====  =====  ==========  ==========  ==========  =======
clock tree buffers        1118     1.222      1.924    0.056  3.203  17.4%         728       4.404      -1.201   -27.3%
clock gates                464     0.152      0.001    0.015  0.168   0.9%          36       0.016      +0.153  +954.9%
flip-flops and latches   15070     5.474      0.337    0.364  6.175  33.6%       15052      11.468      -5.293   -46.2%
hold cells                2171     0.025      0.007    0.018  0.050   0.3%        5256       0.062      -0.011   -18.3%
repair buffers            4587     0.060      0.218    0.303  0.580   3.2%        4887       0.542      +0.038    +6.9%
spares                     768     0.000      0.000    0.005  0.005   0.0%         714       0.010      -0.005   -48.4%
macros                      21     2.612      0.041    2.707  5.360  29.2%          21       5.358      +0.002    +0.0%
logic                    38578     1.024      0.996    0.823  2.844  15.5%       50047       2.956      -0.113    -3.8%
fill and tap cells      421150     0.000      0.000    0.000  0.000   0.0%      386651       0.000      +0.000      n/a
======================  ======  ========  =========  =======  =====  =====  ==========  ==========  ==========  =======

