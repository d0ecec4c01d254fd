R21: five RTL repairs and the record run of release 1.3
=========================================================

Release 1.3's first layouts (R20, commit 5babf6a, and the same RTL at f81efc7) showed five RTL defects on
legal inputs and hand-off timing views made in the wrong mode. We mended each cause in the base RTL and in the
final drop's patch set, added for each a test that fails on the RTL of f81efc7 and passes after the mend, built
both layouts again from commit 69b6307 and ran `make signoff SIGNOFF_ARGS=--record` on a clean clone of it.

Repairs
-------

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Defect
     - Cause
     - Repair
     - Test, and what it gave on f81efc7
   * - A disabled carrier's candidates hold both CRS contexts and stop verification on every carrier
     - A CRS context was freed only when its candidate finished after CRS7, and lateness was judged only at a
       grant. A disabled carrier's W_C stands still, so its jobs were never ready, never granted and never
       late.
     - While CTRL bit C is clear, carrier C keeps no waiting candidate: each is freed with any CRS or CSI context
       it holds, a new one is not accepted, and the job in progress ends without hand-on or report
       (`verifier.sv`, CARRIER DISABLE). The final drop's CSI-only end at a capture is replaced by this rule.
     - carrier_off (`+test=apb,carrier_off`, final drop `+test=wrap,csi_pair,carrier_off`), once with the CTRL
       write at W_A = p + 261 and once with `presetn` alone. Both revisions: "carrier_off, CTRL write: expected
       report missing: 2c6ed00abd10049a (type 1 carrier 1 pci 283 ...)", CONFIRM_COUNT rose by 0, the same for
       the `presetn` pass, 6 errors.
   * - Offset and timestamp counted from the window's first sample taken
     - `history_writer.sv` recorded ws and ws_time at the window-start event and the verifier placed positions
       from them, blind to a late opening and to samples ignored inside the window.
     - A timing anchor per carrier (window start, or the first sample after ignored samples) gives the PSS's
       timestamp, and the offset is (t - opening) / 16 mod 1920 from the DMTC timer's opening, reduced over
       20 bits. ws_time is gone.
     - opening (`+test=reset_apb,opening` in the base, `+test=reset_apb,csi_reset_apb,opening` in the final
       drop): five windows reached late, across a disable, with a gap, cleanly, and closed and reopened. Both
       revisions, 15 errors: "unexpected report ... (type 1 ... offset 560 time 2ab5c0 ...)", window 2's
       timestamp 150 samples short, window 3 type 1 instead of 2.
   * - Base: a candidate handed on by the flush at the window end is dropped as late
     - The base's readiness took (W_C - s) mod 2^16 >= 128 unsigned, so a CRS7 start still ahead of W_C read as
       ready and then late.
     - The signed readiness of the final drop in the base too.
     - flush (`+test=overload,flush`, final drop `+test=detect,csi_two,flush`): base, 6 errors, "flush:
       expected report missing: 2258d00aa8c005df (... pci 150 ...)", "JOB_LATE rose by 2". The final drop
       passed it already.
   * - Co-timed candidates of one carrier leave out of N_ID_2 order
     - The job choice took W_C - p of each slot from the live sample count at its read, so a sample written
       during the 51-cycle scan favoured the slots read after it.
     - Every slot of one scan is judged against the W_C of each carrier at the scan's first read.
     - pairs (`+test=reset_min,pairs`, final drop `+test=reset_core,csi_reset_core,pairs`), exact order: both
       revisions, all five pairs out of order, 20 errors, "pairs: report 0 out of order or wrong".
   * - A minimum core reset leaves three toggles in the status handshake
     - `status_crossing.sv` reset status_req alone, while a request edge could sit in either synchronizer.
     - The core sends no snapshot for 48 clk cycles after a core reset (43 ns, against about 34 ns for an edge
       to leave the loop), so the loop holds one toggle. The documented minimum of `rst_n` stays 8 clk cycles.
     - reset_min reads SNAPSHOT_COUNT 30 pclk cycles apart after each of its 233 steps and sweeps `rst_n` of 8
       to 20 cycles over the second request: both revisions, "reset_min rst_n 8 cycles, phase step 17:
       SNAPSHOT_COUNT advanced by 30 in 30 pclk cycles" (54 errors with the limit lifted). `make
       status-crossing-unit` (32 start states at 4 pclk phases): "rst_n 8 cycles: 32 of 128 runs fail", none
       after the repair; `make status-crossing-unit-broken` keeps that failure on a copy without the quiet
       time.
   * - Hand-off Liberty views timed with the test controls free
     - `flow/timing_model.tcl` ran in the flow's mode, with no case analysis.
     - The views are made in functional mode (`scan_en` and `test_mode` held at 0).
     - In the trial build of b7d6e6f, drsd_slow.lib has no timing arc on `scan_en` or `test_mode`.

The four-state reset run now writes IRQ_ENABLE after both minimum resets and reads the registers the snapshots
fill. On the RTL it passes before and after the repair, because the simulator reads an `if` with an unknown
condition as false. Run on a synthesized netlist (`make four-state-netlist`) it fails on f81efc7's netlist with
`irq` unknown to the end (143 failures), and on the mended netlist with 9 failures from another cause: with both
resets at their minimum lengths from an unknown start, the core leaves reset before the APB side has cleared
cfg_req and may capture the configuration bus, which is not reset, and the defaults then leave the window
timer's cur_valid and cur_open as they were. That fault was not asked for, is not repaired here, and stands in
signoff/pending (four_state_netlist). `make four-state-netlist-broken` (in CI) shows the netlist run failing
without the status crossing's quiet time, and the own checks run it on each routed netlist
(`make four-state-routed`).

Both revisions carry new RTL, so REVISION reads 0x00000020 in the base and 0x00000030 in the final drop (RTL
revisions 2 and 3, metal revision 0), and metal revision 1's patches no longer raise the metal revision.

The new runs add about 15 s to the base's bench (55 s of runs in all) and about 14 s to the final drop's (130 s),
both above the 40 s that the sign-off command advises.

Trial layout
------------

Built from b7d6e6f, whose logic is that of the record commit (only REVISION's constants differ), with
`signoff run --only slack,electrical` on each layout: setup +32.8 ps and hold +8.3 ps in the base, +28.0 ps and
+8.9 ps in the final drop. The final drop's worst setup path runs through correlator lane 0
(`u_correlator.g_lane[0].u_lane.ref_im[3]` to `product_im[2][11]`, 19 cells, 9 of them adders), a path the
repairs do not touch.

Record run
----------

- A clean clone of commit 69b6307 with an empty build folder. `make signoff SIGNOFF_ARGS=--record` built both
  revisions (final DEFs with SHA-256 beginning 0d31c17ba7b5 for the base and 3c67c5511eba for the final drop),
  ran the two sign-offs one after the other, then our own checks of both layouts and the pin identity check, and
  exited 0: 20:17 to 22:59, the base's sign-off 53 minutes, the final drop's 104 minutes. A CI run by hand shared
  the machine for all of it.
- Our own checks of commit 69b6307 pass on both layouts (floorplan rules, clock report, scan flush along the
  chains of the second stitch, four-state run of the RTL), but for the two utilization rules that
  signoff/pending lists: base 41.0% against 43% to 45%, final drop 44.5% against 47% to 49%. Both layouts pass
  the pin identity check, and a layout with one pin moved by 0.048 um is rejected.
- The four-state run on the routed netlists (`make four-state-routed`, added after 69b6307 and run on this
  clone's netlists with the scripts of the commit that adds it) fails on both with the 9 failures described
  above.
- `make hold-buffers` on each layout with this run's timing.
- `make handoff-all` in the same clone wrote the eleven views of each revision in 67 s. In both revisions'
  drsd_slow.lib and drsd_fast.lib `scan_en` and `test_mode` have no timing arc, `rst_n` and `presetn` one each
  (to their synchronizers), and `scan_in` keeps a setup and a hold arc to the first flip-flop of its chain.

Base
~~~~

::

    PASS  lock, size, structure, placement, design, bench (16 of 16), coverage, grid, crossings, parasitics,
          electrical, slack (36 of 36), corners, lvs, equiv, routing, macros, rtl, power, exceptions, clocks,
          constrained, sdc, ir, drc, mutants, gatesim (24 of 24), goals
    figures: bench_correlations_per_us=25.422 synth_cells=51166 cell_area_um2=9863.6 wire_length_um=4.551e+05
             power_mw=33.384 setup_slack_ns=0.006996 hold_slack_ns=0.006866
    SIGNOFF PASS drsd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

- Power 33.38 mW on the workload at SS (R20: 33.34 mW). Static drop VDD 2.11%, VSS 1.96%.
- Coverage 99.5% of lines (2,564 of 2,576) and 98.8% of branches (1,390 of 1,407). Mutants 28 of 30 (93.3%)
  and control 18 of 20 (90%). Survivors: 6 (`crs_detector.sv` line 513, the final-step condition of
  `pass_first`), 27 (`sss_detector.sv` line 66, bit 1 of the write count), control 91 (`verifier.sv` line 357,
  `!scan_restart` stuck at 1 in `fetch_live`) and control 98 (`correlator.sv` line 43, the gate enable stuck at
  1). Survivor 91 is new with the base's scan restart.
- Hold cells 1,636 on 1,204 endpoints (R20: 1,617).
- Utilization 41.0%, SLVT 9.2% of 57,774 cells, chains of 876 to 881 flip-flops.

=====  ========  ========  ========  =======  =======  =======
Mode   Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
=====  ========  ========  ========  =======  =======  =======
func   +7.0      +169.7    +226.3    +28.6    +15.9    +6.9
shift  +139.8    +336.8    +445.4    +10.1    +9.9     +6.9
=====  ========  ========  ========  =======  =======  =======

The base's setup margin fell from +38.3 ps (R20) and +32.8 ps (trial build) to +7.0 ps. The worst path runs
from `u_correlator.antenna_energy[2][0]` to `u_correlator.pair_energy[1][15]`, 835 ps over 29 cells, and one of
them is the HB4xp67 delay cell (82 ps) that the routed ECO put at that flip-flop's D pin. The flow's own timing
before the ECO read 5.2 ps of hold at FF on that endpoint, below the 8 ps margin, and 23 ps of setup:

::

    eco: round 1, 1 endpoints below the margins: {u_correlator.pair_energy[1][15]$_DFF_P_/D}
    eco: 1 delay cells in func mode
    worst slack min 10.0
    worst slack max 0.7

The ECO does not look at setup slack before it places a delay cell at an endpoint. The next path is +31.8 ps
(`u_verifier.vload_carrier[1]` to `u_scheduler.load_late`). The next step is an ECO that puts the cell on the
short path's own branch, or skips an endpoint whose setup slack would fall below a floor.

Final drop
~~~~~~~~~~

::

    PASS  lock, size, structure, placement, design, frozen (4 of 4), bench (16 of 16), coverage, grid, equiv,
          lvs, crossings, parasitics, electrical, slack (36 of 36), corners, exceptions, constrained, clocks,
          sdc, macros, power, routing, rtl, ir, drc, mutants, gatesim (24 of 24), goals
    figures: bench_correlations_per_us=25.422 synth_cells=55121 cell_area_um2=10704 wire_length_um=4.8599e+05
             power_mw=34.262 setup_slack_ns=0.034806 hold_slack_ns=0.00799
    SIGNOFF PASS drsd_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

- Power 34.26 mW on the csi_workload run at SS (R20: 34.79 mW). Static drop VDD 2.11%, VSS 1.96%.
- Coverage 99.6% of lines (2,771 of 2,783) and 98.7% of branches (1,505 of 1,525). Mutants 27 of 30 (90%) and
  control 18 of 20 (90%). Survivors: 2 (`cell_state.sv` line 206, carrier 3's read enable), 6 (`crs_detector.sv`
  line 631), 29 (`sss_detector.sv` line 66), control 91 (`verifier.sv` line 497, `!scan_restart` stuck at 1) and
  control 98. The same change on the same line was caught by the apb,csi_rescan run in the draw of commit
  c7c8960. With the scan restart now raised by any waiting candidate of a disabled carrier the bench passes on
  it, while `make port-compare-broken` shows the ports differing in that run.
- Hold cells 2,347 on 1,725 endpoints (R20: 2,167).
- Utilization 44.5%, SLVT 13.2% of 63,044 cells, chains of 937 to 964 flip-flops.

=====  ========  ========  ========  =======  =======  =======
Mode   Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
=====  ========  ========  ========  =======  =======  =======
func   +34.8     +156.0    +212.3    +26.2    +14.9    +8.6
shift  +128.8    +326.4    +433.5    +20.1    +11.9    +8.0
=====  ========  ========  ========  =======  =======  =======

The worst setup paths run inside correlator lanes (`u_correlator.g_lane[2].u_lane.ref_im[1]` to
`product_re[0][11]`, 803 ps over 20 cells), and the worst hold is a history bank's write data at FF.

The base's layout of this run is runs/layout.png and the final drop's runs/r21_final_layout.png.

Not done
--------

- The `--release` runs of both revisions.
- A test that catches control mutant 91 in both revisions.
- The fault of the configuration crossing that the netlist's four-state run shows (signoff/pending,
  four_state_netlist), which is not among the repairs asked for.
- The base's setup margin (+7.0 ps), above.
