R23: the skip count checked by value, and the record run
========================================================

The bench checked SKIP_COUNT only for rising, so a pass scheduler that counted the skipped positions as
skip_to + skip_from instead of skip_to - skip_from (`rtl/pass_scheduler.sv`, the load of `skip_add`) passed
every run of both revisions. No RTL changed. The bench's workload, csi_workload and long_window runs now compare
CORR_COUNT / 3 + SKIP_COUNT, the positions correlated and skipped, with the range that the specification's
schedule allows at the end of the case (section Schedule), which the case generator writes to positions.hex
(`position_range` in `model/gen_cases.py`). We then ran `make signoff SIGNOFF_ARGS=--record` on a clean clone of
commit fe40d85.

The check
---------

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - Run
     - Range (positions.hex)
     - RTL
     - Copy with skip_to + skip_from
   * - workload, csi_workload
     - 6,284 to 6,292: four open windows from sample 300, 2,000 samples each, n_C from W_C - 129 to W_C - 127
     - 1,194 correlated + 5,094 skipped = 6,288, passes
     - 1,194 + 33,426 = 34,620, fails in both revisions
   * - long_window
     - 69,120 to 69,122: one window of 69,120 samples that has ended, its last set correlated
     - 11,310 correlated + 57,810 skipped = 69,120, passes
     - 11,310 + 65,535 (saturated) = 76,845, fails in both revisions

`make skip-mutants` (in `make ci`) runs the copy with `scripts/bench_mutants.py` in the workload and long_window
runs of each revision and requires both to fail, after the RTL has passed them: 16 s. The restart skip, counted
when a window starts before the array is done with the last one, is not checked by value, since no case
restarts a window while the array lags.

Record run
----------

- A clean clone of commit fe40d85 with an empty build folder. `make signoff SIGNOFF_ARGS=--record` built both
  revisions, ran the two sign-offs one after the other, then our own checks of both layouts and the pin
  identity check, and exited 0: 19:36 to 22:32, the base's sign-off from the end of the builds to 20:52, the
  final drop's to 22:22. A CI run by hand (`.ci/run` on a clean clone of the same commit, empty HOME) shared
  the machine and passed in 2,962 s.
- Both final DEFs are R22's byte for byte (SHA-256 beginning 1c4faef4c8f0 for the base and 05c3e7121b67 for the
  final drop), and the base's layout picture drawn again from this run is runs/layout.png byte for byte. The
  figures that the record writes to runs/signoff.csv are R22's, so the file is unchanged.
- Our own checks pass on both layouts (floorplan rules, clock report, scan flush, four-state run of the RTL and
  of the routed netlist), but the two utilization rules that signoff/pending lists: base 41.0%, final drop
  44.6%. Both layouts pass the pin identity check, and a layout with one pin moved is rejected.

Base
~~~~

::

    PASS  lock, size, design, structure, bench (16 of 16), coverage, placement, grid, parasitics, electrical,
          crossings, corners, slack (36 of 36), equiv, lvs, exceptions, constrained, clocks, sdc, power,
          macros, ir, routing, drc, rtl, gatesim (24 of 24), mutants, goals
            note: the runs took 71 s in all; over 40 s makes gatesim and mutants slow
    figures: bench_correlations_per_us=25.422 synth_cells=51072 cell_area_um2=9855.5 power_mw=33.423
             setup_slack_ns=0.045377 hold_slack_ns=0.007678
    SIGNOFF PASS drsd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Coverage 99.5% of lines and 98.8% of branches, mutants 27 of 30 and control 18 of 20, with R22's survivors (6,
10, 27, control 91 and 98). The draw holds no mutant of the load of `skip_add`.

Final drop
~~~~~~~~~~

::

    PASS  lock, size, structure, placement, bench (16 of 16), design, grid, frozen (4 of 4), electrical,
          parasitics, slack (36 of 36), corners, coverage, crossings, macros, lvs, equiv, exceptions,
          constrained, clocks, sdc, routing, power, rtl, ir, drc, gatesim (24 of 24), mutants, goals
            note: the runs took 141 s in all; over 40 s makes gatesim and mutants slow
    figures: bench_correlations_per_us=25.422 synth_cells=54999 cell_area_um2=10725 power_mw=34.477
             setup_slack_ns=0.038853 hold_slack_ns=0.007902
    SIGNOFF PASS drsd_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Coverage 99.6% of lines and 98.7% of branches, mutants 26 of 30 (at the 85% bar) and control 18 of 20, with
R22's survivors (2, 6, 10, 29, control 91 and 98).

The bench runs took 71 s and 141 s of simulation in this record (R22: 78 s and 165 s, with other work on the
machine), still above the 40 s that the sign-off command advises. The --release runs of release 1.3 have not
been made.
