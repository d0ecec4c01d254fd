R22: timestamps in long windows, the configuration crossing at power-up, and the record run
===========================================================================================

Release 1.3's record layouts (R21, commit 69b6307) still had two RTL defects. A report more than 65,536 samples
into a window carried a timestamp 2^20 Ts short and an offset taken from it. With both resets at their minimum
lengths from the power-up state, the core could capture the unreset configuration bus before the APB side's
reset had taken effect. We mended both in the base RTL (commit 5a9a574, which the final drop's patches follow),
added a test for each that fails on the RTL of 34f7642 and passes after, built both layouts again and ran
`make signoff SIGNOFF_ARGS=--record` on a clean clone of commit f70f499.

Repairs
-------

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Defect
     - Cause
     - Repair
     - Test, and what it gave on 34f7642
   * - A PSS more than 65,536 samples after the timing anchor is reported 2^20 Ts early, with its offset taken
       from that time
     - The verifier takes t(p) = ta + 16 (p - a) with the 16-bit positions, so each 2^16 samples past the
       anchor were lost. A window may last up to 2^20 samples.
     - The history writer steps each carrier's anchor on by 2^14 samples and 2^18 Ts whenever a sample is
       written 2^15 samples or more past it. Every position still in the history then lies less than 2^16
       samples after the anchor, and the stepped anchor is again a written sample's index and timestamp. The
       final drop's CSI updates take the verifier's time and offset, so they follow.
     - long_window (`+test=samepss,long_window`, final drop `+test=overload,csi_irq,long_window`): a
       36-subframe window with occasions 835, 65,555, 66,795 and 68,035 samples after the opening. Both
       revisions, 10 errors: "long_window: unexpected report ... (type 1 carrier 0 pci 424 sf 1 offset 579 time
       2b0b30 ...)" against the expected offset 835 and time 3b0b30, the same for the other two late occasions,
       and four cell-table entries.
   * - At power-up the core captures a configuration that the APB side never sent after its reset
     - cfg_req and the held bus are cleared or loaded only by the APB side, whose reset takes effect up to three
       pclk edges (30 ns) after `presetn` falls, while the core's reset may end 9 ns after a common fall. A
       power-up cfg_req of 1, the reset's own toggle or a send by the unreset APB side reached the core's
       capture.
     - The core captures nothing for 48 clk cycles (43 ns) after its reset ends, and cfg_ack follows the
       synced request in that time as in reset. The first capture then comes 52 ns after a common fall at the
       earliest. A send dropped in the hold-off is resent once a snapshot shows core_configured = 0. `presetn`
       must fall no later than `rst_n` rises at power-up (*drsd interface*, Resets).
     - power-up run (`make power-up`, in CI with `make power-up-broken`): both revisions, 5 of 11 start states
       fail, "held_request: carrier_enable is not 0 from 28031 to 66912 ps (clk edges 44, first 1111)",
       "early_send: carrier_enable is not 0 from 18084 to 66912 ps", "unknown: the core captured a
       configuration before the first send after the APB reset from 9042 to 27127 ps", random seeds 2 and 7.
       The four-state run on the synthesized netlist (now with both resets falling together from an unknown state, 162 pclk edges): 61 failures,
       "STATUS reads Xfx0 after the resets".

The four-state run on the RTL passes before and after the repair, because the simulator reads an `if` with an
unknown condition as false. On the synthesized netlist and on the routed netlists of both revisions it passes
after the repair, so the pending row four_state_netlist is gone. The defaults transfer still unarms a carrier
without closing a window that is open. With the hold-off no window can open before the defaults at power-up, so
that was left as it is.

REVISION stays 0x00000020 in the base and 0x00000030 in the final drop: release 1.3 had not been released, and
these layouts replace R21's as its layouts.

The long_window run adds about 1.8 million cycles to one chained run in each revision. The base's bench took 78 s
of runs in this record (R21: 55 s) and the final drop's 165 s (R21: 130 s), both above the 40 s that the
sign-off command advises.

Trial layout
------------

Built from 5a9a574 in the working tree, with `signoff run --only slack,electrical` on each layout: setup +45.4 ps
and hold +7.7 ps in the base, +38.9 ps and +7.9 ps in the final drop. The record clone rebuilt both final DEFs
byte for byte (SHA-256 beginning 1c4faef4c8f0 for the base and 05c3e7121b67 for the final drop).

Record run
----------

- A clean clone of commit f70f499 with an empty build folder. `make signoff SIGNOFF_ARGS=--record` built both
  revisions, ran the two sign-offs one after the other, then our own checks of both layouts and the pin
  identity check, and exited 0: 01:47 to 04:55, the base's sign-off 75 minutes, the final drop's
  106 minutes. A CI run by hand (`.ci/run` on a clean clone of the same commit, empty HOME) shared the
  machine for its first 52 minutes and passed in 3,115 s.
- Our own checks of commit f70f499 pass on both layouts (floorplan rules, clock report, scan flush along the
  chains of the second stitch, four-state run of the RTL and of the routed netlist), but for the two
  utilization rules that signoff/pending lists: base 41.0% against 43% to 45%, final drop 44.6% against 47% to
  49%. Both layouts pass the pin identity check, and a layout with one pin moved by 0.048 um is rejected.
- `make hold-buffers` on each layout with this run's timing.
- `make handoff-all` in the same clone wrote the views of both revisions in 50 s. In drsd_slow.lib and
  drsd_fast.lib of both, `scan_en` and `test_mode` have no timing arc.

Base
~~~~

::

    PASS  lock, size, structure, design, bench (16 of 16), crossings, coverage, equiv, grid, parasitics,
          electrical, placement, slack (36 of 36), corners, lvs, rtl, exceptions, constrained, clocks, sdc,
          power, macros, ir, routing, drc, mutants, gatesim (24 of 24), goals
    figures: bench_correlations_per_us=25.422 synth_cells=51072 cell_area_um2=9855.5 wire_length_um=4.4773e+05
             power_mw=33.423 setup_slack_ns=0.045377 hold_slack_ns=0.007678
    SIGNOFF PASS drsd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

- Power 33.42 mW on the workload at SS (R21: 33.38 mW). Static drop VDD 2.11%, VSS 1.96%.
- Coverage 99.5% of lines (2,572 of 2,584) and 98.8% of branches (1,394 of 1,411). Mutants 27 of 30 (90%) and
  control 18 of 20 (90%). Survivors: 6 (`crs_detector.sv` line 513), 10 (`history_writer.sv` line 188, bit 3
  of carrier 2's sample index stuck at 1 in the anchor distance), 27 (`sss_detector.sv` line 66), control 91
  (`verifier.sv` line 357) and control 98 (`correlator.sv` line 43). Survivor 10 is new with the anchor's step
  and is argued in *drsd specification and plan*, section Verification status: it moves the step by at most
  8 samples, and a step anywhere in that range gives every position the same timestamp.
- Hold cells 1,725 on 1,234 endpoints (R21: 1,636): 970 after the tree, 666 on global routes, 89 from the
  routed ECO.
- Utilization 41.0%, SLVT 10.2% of 57,638 cells, chains of 878 to 880 flip-flops.

=====  ========  ========  ========  =======  =======  =======
Mode   Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
=====  ========  ========  ========  =======  =======  =======
func   +45.4     +156.5    +214.4    +22.7    +13.7    +7.8
shift  +129.1    +321.8    +425.8    +17.6    +11.1    +7.7
=====  ========  ========  ========  =======  =======  =======

The base's setup margin is back above the +20 ps aimed at (R21: +7.0 ps). The worst path runs from `rpt_ready`
to `u_report_port.fill[3]` (327 ps over 14 cells after the 450 ps input budget), the next two from the captured
DMTC period into the timer's `following_open` sum (776 ps over 26 cells). The routed ECO still does not weigh
setup slack before it places a delay cell, so this margin rests on where this layout's hold misses fell.

Final drop
~~~~~~~~~~

::

    PASS  lock, size, structure, placement, grid, crossings, bench (16 of 16), frozen (4 of 4), macros, design,
          coverage, electrical, parasitics, corners, slack (36 of 36), lvs, equiv, exceptions, constrained,
          clocks, sdc, rtl, routing, power, ir, drc, gatesim (24 of 24), mutants, goals
    figures: bench_correlations_per_us=25.422 synth_cells=54999 cell_area_um2=10725 wire_length_um=4.8461e+05
             power_mw=34.477 setup_slack_ns=0.038853 hold_slack_ns=0.007902
    SIGNOFF PASS drsd_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

- Power 34.48 mW on the csi_workload run at SS (R21: 34.26 mW). Static drop VDD 2.11%, VSS 1.96%.
- Coverage 99.6% of lines (2,779 of 2,791) and 98.7% of branches (1,509 of 1,529). Mutants 26 of 30 (86.7%,
  85% required) and control 18 of 20 (90%). Survivors: 2 (`cell_state.sv` line 206), 6 (`crs_detector.sv`
  line 631), 10 (the same anchor-distance bit as the base's), 29 (`sss_detector.sv` line 66), control 91
  (`verifier.sv` line 497) and control 98.
- Hold cells 2,400 on 1,820 endpoints (R21: 2,347): 1,448 after the tree, 774 on global routes, 178 from the
  routed ECO.
- Utilization 44.6%, SLVT 12.8% of 63,159 cells, chains of 949 to 954 flip-flops.

=====  ========  ========  ========  =======  =======  =======
Mode   Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
=====  ========  ========  ========  =======  =======  =======
func   +38.9     +147.2    +202.4    +26.6    +14.2    +7.9
shift  +99.5     +307.5    +420.4    +18.6    +12.1    +7.9
=====  ========  ========  ========  =======  =======  =======

The worst setup path runs from `rpt_ready` to `u_report_port.fill[4]` (329 ps over 13 cells after the 450 ps
input budget), the next inside correlator lane 0 (`low_sum[16]` to `antenna_power[31]`, +57.1 ps). The worst
hold is between two correlator lanes' metric registers at FF.

The base's layout of this run is runs/layout.png and the final drop's runs/r22_final_layout.png.

Not done
--------

- The `--release` runs of both revisions.
- A test that catches control mutant 91 in both revisions.
- A long-window test of the final drop's CSI reports (types 4 and 5), of carriers other than 0, and of a window
  longer than 68,035 samples. The power-up run never loads an opening on 34f7642, so its checks of openings,
  windows and win_num were not seen to fail there.
