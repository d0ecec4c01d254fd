R17: one make signoff with --release for release 1.2
====================================================

R16 signed off the fix by its own release run, but its one `make signoff` ended in FAIL on a stale pending row
of the fix's record check, and the base was not run with --release at 1.2. This record is the run that closes
both: one `make signoff` of both revisions with the release bars.

Run
---

- `make signoff SIGNOFF_ARGS=--release` in a clean clone of commit 3b2fc2c with an empty build folder, alone on
  the machine, 237 minutes wall time (2,869 minutes of CPU): builds 14 minutes, the base's sign-off 71, the
  fix's 143, own checks and pin identity 9. It built the base and the final drop of release 1.1
  from committed files, then metal revision 1 of the final drop on the final drop's routed database (start
  checksum, cone synthesis onto the spares, binding, connection edits, routing on M2 to M5, splice, views, GDS),
  checked that a changed start, a binding without a used spare and a moved M7 shape are rejected, and ran
  `signoff run signoff/drsd.toml --release`, `signoff run signoff/drsd_final_m1.toml --release`, our own checks
  of both final layouts and the pin identity check of the three layouts. `make` exited 0.
- The final DEFs were identical byte for byte to those of R16's record and release clones and of our own build
  folder (SHA-256 beginning 1b12c3891f40 for the base, 18cd671277c3 for the final drop, 61e4366f057d for the
  fix). runs/signoff.csv was not changed by the run; the clone stayed clean.

Sign-off results
----------------

Base, release bars (71 minutes)::

    PASS  lock (2 of 2), size, structure, placement, design, bench (16 of 16), crossings, grid, coverage,
          equiv (6 of 6), electrical, parasitics, slack (36 of 36), corners, lvs (7 of 7), rtl, macros,
          power, routing, drc, ir (2 of 2), exceptions, clocks, constrained, sdc, goals
    PASS  mutants      2 of 2 items passed, 3518 s
    PASS  gatesim      24 of 24 items passed, 4021 s
    PASS  record       17 of 17 items passed, 0 s
    figures: synth_cells=60817 cell_area_um2=10804 wire_length_um=4.6126e+05 power_mw=40.601
             setup_slack_ns=0.024434 hold_slack_ns=0.007731
    SIGNOFF PASS drsd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Metal revision 1 of the final drop, release bars (143 minutes)::

    PASS  lock, size, structure, design, bench (16 of 16), coverage, grid, placement, parasitics,
          electrical (13 of 13), slack (36 of 36), corners, crossings (6 of 6), equiv (6 of 6), lvs (7 of 7),
          exceptions, clocks, constrained, sdc, power, ir (2 of 2), rtl, macros, drc, routing, goals
    PASS  frozen       13 of 13 items passed, 826 s
    PASS  mutants      2 of 2 items passed, 8289 s
    PASS  gatesim      24 of 24 items passed, 8549 s
    PASS  record       17 of 17 items passed, 0 s
    figures: synth_cells=65730 cell_area_um2=11708 wire_length_um=5.038e+05 power_mw=41.217
             setup_slack_ns=0.085547 hold_slack_ns=0.007353
    SIGNOFF PASS drsd_final_m1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Figures of the two runs:

=========================  ==============================  ==============================
Figure                     Base (drsd)                     Metal revision 1 (drsd_final_m1)
=========================  ==============================  ==============================
setup, worst               +24.4 ps, func SS, rpt_ready    +85.5 ps, func SS, u_verifier
hold, worst                +7.7 ps, shift FF               +7.4 ps, shift FF
hold, shift SS             +20.9 ps                        +22.9 ps
static drop VDD / VSS      2.12% / 2.05%                   2.12% / 2.07%
power (workload, SS)       40.6 mW                         41.2 mW
coverage lines / branches  99.6% / 98.8%                   99.6% / 98.7%
mutants all / control      27 of 30 / 19 of 20             26 of 30 / 19 of 20
frozen                     n/a                             13 of 13; cells added, removed,
                                                           resized, moved 0; 267 nets rerouted
=========================  ==============================  ==============================

Every figure equals that of R16 (both revisions) and of R14 (base). Paths through the SRAMs, power and drop rest
on typical-only SRAM views and are estimates. The mutant survivors are those named in the specification
(section Verification status): 6, 12 and 28 of the base, 2, 6, 12 and 30 of the fix.

Worst paths per mode and corner (`scripts/worst_paths.py` on each run's timing reports)::

    base  func  SS setup +24.4  rpt_ready -> u_report_port.fill[4]
    base  func  FF hold  +9.2   u_history_writer.sample_data[169] -> history bank 10
    base  shift FF hold  +7.7   status_crossing.status_bus_cand_count[15] -> snap_cand_count[15]
    base  shift SS hold  +20.9  scan_in[12] -> u_apb_regs.reg_duration[37]
    fix   func  SS setup +85.5  u_verifier.job_carrier[0] -> u_verifier.occ_time[23]
    fix   func  FF hold  +8.7   u_cell_state.write_data[11] -> cell-state RAM 2
    fix   shift FF hold  +7.4   scan_in[9] -> config_crossing.cfg_bus_thr_sss[5]
    fix   shift SS hold  +22.9  scan_in[14] -> u_verifier.slot_pos[349]

Own checks and pin identity (excerpts of the make log)::

    PASS spares: 714 planned spare cells in 42 groups, 84 flip-flops, 162 used by the binding, moved at
         most 2.14 um (limit 5.0 um), each fixed, ...
    FAIL spares: ... 152 used by the binding ... (the binding without a used spare, rejected as it must be)
    PASS held layers unchanged: M6 M7 M8 M9 V5 V6 V7 V8
    FAIL held layers changed: M7 (the moved M7 shape, rejected as it must be)
    PASS utilization: 48.7% ..., target 47.0 to 49.0%
    PASS chains: 16 chains, lengths 939 to 942 (fix), 866 to 874 (base)
    PASS pin_identity build/flow/final/drsd.def: 470 signal pins identical ...
    PASS pin_identity build/final_drop/final/drsd.def: 470 signal pins identical ...
    PASS pin_identity build/final_m1/final/drsd.def: 470 signal pins identical ...
    FAIL pin_identity build/flow/final/moved_pin.def: 1 differences (the moved pin, rejected as it must be)

What this closes and what stays open
------------------------------------

One `make signoff` on a clean checkout now gives SIGNOFF PASS for drsd and drsd_final_m1, both under the release
bars, with the own checks and pin identity of every layout: release 1.2 is signed off on this run, commit
3b2fc2c, with the layouts of commit 1d95ffd. The layout picture of the fix is R16's (runs/r16_m1_layout.png),
drawn from the same DEF.

Still open, as in R16: the 18 new flip-flops have no scan (review row R5-5), and shift-mode hold at FF is +7.4
ps on the fix against +8.7 ps on 1.1's final drop (above the +3 ps asked).
