R14: whole sign-off and release of 1.1
======================================

Release 1.1 puts the REVISION register with its four metal-programmable tie pairs and the 42 spare groups of
R11 into both revisions, on the outline, keep-out, pins and pin DEF of release 1.0. R12 signed off the base, but
the final drop's record run did not end and its VDD drop was 2.71%. R13 found the cause (three rails under the
keep-out with no stack) and fixed the grid (commit 4994067). This record is the whole run of that commit.

Runs
----

- Record: `make signoff SIGNOFF_ARGS=--record` in a clean clone of commit 4994067 with an empty build folder. It
  built both revisions to GDS, ran the sign-off of the base and then of the final drop, our own checks of both
  final layouts and the pin identity check. The base's figures were committed in 0b24ce4 and the final drop's
  in 7432866.
- Release: `signoff run signoff/drsd.toml --release` in a second clean clone, pulled to the commit that holds
  the base's recorded figures (0b24ce4, then 77c338f). Its builds, made by `make -j 2 signoff-builds` at
  4994067 before the pull, gave final DEFs identical byte for byte to the record clone's, and a trial build of
  the final drop in our own build folder was identical too.
- Final drop's release: `signoff run signoff/drsd_final.toml --release` in a third clean clone of commit 91ffbc7
  (which holds the final drop's recorded figures of 7432866), after `make -j 2 signoff-builds` there (6 minutes;
  final DEFs of both revisions identical byte for byte to the record clone's). It ran alone on the 15 cores, in
  123 minutes.
- `make handoff-all` in the second clone wrote all eleven views of each revision, drsd_spares.csv (714 spare
  cells and the 8 revision tie cells) included.

Sign-off results
----------------

Base, record run::

    PASS  lock, size, structure, design, bench (16 of 16; the runs 71 s in all), placement, coverage, crossings,
          grid, equiv (6 of 6), lvs (7 of 7), electrical, parasitics, slack (36 of 36), corners, rtl, exceptions,
          constrained, clocks, sdc, power, routing, macros, ir (2 of 2), drc, goals
    PASS  mutants      2 of 2 items passed, 3674 s
    PASS  gatesim      24 of 24 items passed, 4167 s
    figures: synth_cells=60817 cell_area_um2=10804 wire_length_um=4.6126e+05 power_mw=40.601
             setup_slack_ns=0.024434 hold_slack_ns=0.007731
    SIGNOFF PASS drsd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its mutant check caught 27 of 30 drawn over all modules (survivors 6, 12 and 28, argued in the specification,
section Verification status) and 19 of 20 in control logic (control survivor 97).

Final drop, record run::

    PASS  lock, size, structure, design, bench (16 of 16), coverage, grid, frozen (4 of 4), equiv (6 of 6),
          lvs (7 of 7), electrical, parasitics, slack (36 of 36), corners, crossings (6 of 6), macros, placement,
          rtl, exceptions, constrained, clocks, sdc, power, ir (2 of 2), routing, drc, goals
    PASS  drc          3 of 3 items passed, 7788 s
    PASS  gatesim      24 of 24 items passed, 10368 s
    figures: synth_cells=65213 cell_area_um2=11708 wire_length_um=4.9847e+05 power_mw=41.208
             setup_slack_ns=0.085246 hold_slack_ns=0.008685
    SIGNOFF PASS drsd_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its coverage is 99.6% of lines and 98.7% of branches, and its mutant check caught 86.7% of the draw over all
modules (26 of 30) and 95% of the control draw (19 of 20), the report's figures. The final drop's run took about three hours, since
the base's release run shared the 15 cores with it for two of them (load about 30).

Base, first release run (commit 0b24ce4, beside the final drop's record run)::

    PASS  record       17 of 17 items passed, 0 s
    FAIL  gatesim      16 of 24 items passed, 5132 s
      fail final/test=cluster: fails from seed1, seed3: no verdict after 20 minutes
      fail final/test=celltable: fails from seed2, seed3, ones: no verdict after 20 minutes
      fail final/test=wrap: ... not run, since test=cluster.seed1 had timed out
    SIGNOFF FAIL drsd (not signed off): 28 passed; failed: gatesim

Every run that ended passed. The base's runs of the routed netlist took up to 928 s in the record run (the
simulator's own wall time), and up to 1,101 s beside the other sign-off, so with the 20-minute time-out a run
beside a whole sign-off of the other revision cannot be relied on. signoff/drsd.toml now sets `patience = 2`
(commit 77c338f), as the final drop's sets 3, and the base's release run was started again.

Base, second release run (commit 77c338f; the final drop's record run shared the cores for its first 75
minutes, and a CI run of the same commit for its last ten)::

    PASS  bench        16 of 16 items passed, 163 s
    PASS  mutants      2 of 2 items passed, 4954 s
    PASS  gatesim      24 of 24 items passed, 5189 s
    PASS  record       17 of 17 items passed, 0 s
    figures: synth_cells=60817 cell_area_um2=10804 wire_length_um=4.6126e+05 power_mw=40.601
             setup_slack_ns=0.024434 hold_slack_ns=0.007731
    SIGNOFF PASS drsd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its longest run of the routed netlist took 1,330 s, over the old time-out.

Final drop, release run (commit 91ffbc7, alone on the machine)::

    PASS  bench        16 of 16 items passed, 233 s
          note: the runs took 220 s in all; over 40 s makes gatesim and mutants slow
    PASS  drc          3 of 3 items passed, 6449 s
    PASS  gatesim      24 of 24 items passed, 7013 s
    PASS  mutants      2 of 2 items passed, 7372 s
    PASS  record       17 of 17 items passed, 0 s
    figures: synth_cells=65213 cell_area_um2=11708 wire_length_um=4.9847e+05 power_mw=41.208
             setup_slack_ns=0.085246 hold_slack_ns=0.008685
    SIGNOFF PASS drsd_final: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure equals the record run's, and its mutant draw left the same survivors (2, 6, 12 and 30, control 98).

Figures
-------

=============================  ===================  ===================  ===================
Figure                         Base, 1.0 (FD2)      Base, 1.1            Final drop, 1.1
=============================  ===================  ===================  ===================
synthesized cells              61,026               60,817               65,213
placed standard cells          70,840               71,185               76,720
spare cells (with ties)        none                 714                  714
standard-cell area             10,796 um2           10,804 um2           11,708 um2
utilization (own definition)   44.9%                45.0%                48.7%
SLVT share                     11.2%                12.2%                12.2%
setup slack, func SS           +42.5 ps             +24.4 ps             +85.2 ps
setup slack, shift SS          +143.3 ps            +125.9 ps            +141.2 ps
hold slack, func SS/TT/FF      +32.1/+18.6/+6.4     +28.0/+20.6/+9.2     +22.7/+17.5/+8.7
hold slack, shift SS/TT/FF     +20.4/+12.7/+6.4     +20.9/+11.8/+7.7     +22.7/+16.4/+8.7
static drop VDD / VSS          2.13 / 2.12%         2.12 / 2.05%         2.12 / 2.07%
power (workload, SS)           40.7 mW              40.6 mW              41.2 mW
mutants caught, all / control  27 of 30 / 19 of 20  27 of 30 / 19 of 20  26 of 30 / 19 of 20
routing, DRC, LVS              pass                 pass                 pass
=============================  ===================  ===================  ===================

Slack is the sign-off's; paths through the SRAMs rest on typical-only views and are estimates, as are power and
drop. Hold stays above +7 ps in every mode and corner of both revisions, and the drop under 2.7% on each rail.

Worst paths
-----------

From `scripts/worst_paths.py` on each record run's timing reports (`make signoff` writes them beside each
revision's log). Setup is at SS, hold at SS, TT and FF.

.. list-table:: Worst paths of the base (commit 4994067)
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Slack (ps)
     - Start
     - End
     - Made of
   * - func
     - SS
     - setup
     - +24.4
     - ``rpt_ready``
     - ``u_report_port.fill[4]``
     - data 346 ps over 13 cells; 5 adder cells; largest FAx1 47, FAx1 44; input delay 450 ps; setup time 16 ps
   * - func
     - SS
     - setup
     - +39.2
     - ``u_correlator.limit_energy[9]``
     - ``u_correlator.limit_high[17]``
     - data 808 ps over 25 cells; 11 adder cells; largest SDFHx1 91, AO33x2 59; clock skew -39 ps; setup time 24 ps
   * - func
     - SS
     - setup
     - +42.8
     - ``u_correlator.limit_energy[9]``
     - ``u_correlator.limit_high[18]``
     - data 810 ps over 24 cells; 10 adder cells; largest SDFHx1 91, AO33x2 59; clock skew -39 ps; setup time 18 ps
   * - func
     - FF
     - hold
     - +9.2
     - ``u_history_writer.sample_data[169]``
     - ``u_history_writer.g_bank[10].u_bank.u_macro``
     - data 78 ps over 3 cells; largest SDFHx1 42, fakeram_256x64 19; clock skew +25 ps; hold time 50 ps
   * - func
     - TT
     - hold
     - +20.6
     - ``rx1_data[25]``
     - ``u_history_writer.sample_data[89]``
     - data 65 ps over 5 cells; largest HB3xp67 34, BUFx2 15; hold time 6 ps
   * - func
     - SS
     - hold
     - +28.0
     - ``scan_in[6]``
     - ``u_correlator.delay_line[1][13]``
     - data 86 ps over 4 cells; largest BUFx6f 40, BUFx3 30; hold time 9 ps
   * - shift
     - SS
     - setup
     - +125.9
     - ``rst_n``
     - ``u_history_writer.ws_time[33]``
     - data 442 ps over 20 cells; largest OA21x2 39, BUFx3 38; setup time 23 ps
   * - shift
     - SS
     - setup
     - +128.9
     - ``rst_n``
     - ``u_history_writer.ws_index[29]``
     - data 439 ps over 20 cells; largest OA21x2 39, BUFx3 39; setup time 23 ps
   * - shift
     - SS
     - setup
     - +129.2
     - ``rst_n``
     - ``u_history_writer.ws_index[20]``
     - data 438 ps over 20 cells; largest OA21x2 39, BUFx3 39; setup time 23 ps
   * - shift
     - FF
     - hold
     - +7.7
     - ``u_apb_regs.u_status_crossing.status_bus_cand_count[15]``
     - ``u_apb_regs.u_status_crossing.snap_cand_count[15]``
     - data 40 ps over 3 cells; largest SDFHx1 36, OAI22x1 4; clock skew +19 ps; hold time 6 ps
   * - shift
     - TT
     - hold
     - +11.8
     - ``u_apb_regs.u_status_crossing.status_bus_cand_count[15]``
     - ``u_apb_regs.u_status_crossing.snap_cand_count[15]``
     - data 53 ps over 3 cells; largest SDFHx1 48, OAI22x1 6; clock skew +27 ps; hold time 6 ps
   * - shift
     - SS
     - hold
     - +20.9
     - ``scan_in[12]``
     - ``u_apb_regs.reg_duration[37]``
     - data 76 ps over 4 cells; largest BUFx3 36, BUFx2 31; hold time 10 ps

.. list-table:: Worst paths of the final drop (commit 4994067)
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Slack (ps)
     - Start
     - End
     - Made of
   * - func
     - SS
     - setup
     - +85.2
     - ``u_verifier.job_carrier[0]``
     - ``u_verifier.occ_time[23]``
     - data 739 ps over 25 cells; 9 adder cells; largest SDFHx4 72, OA22x2 54; clock skew -48 ps; setup time 16 ps
   * - func
     - SS
     - setup
     - +90.6
     - ``u_cell_state.state[0]``
     - ``u_cell_state.a_entry_valid``
     - data 756 ps over 21 cells; largest SDFHx1 76, NAND2x1 64; clock skew -43 ps; setup time 17 ps
   * - func
     - SS
     - setup
     - +92.5
     - ``rpt_ready``
     - ``u_report_port.fill[3]``
     - data 276 ps over 11 cells; 5 adder cells; largest AO21x2 45, FAx1 40; input delay 450 ps; setup time 16 ps
   * - func
     - FF
     - hold
     - +8.7
     - ``u_cell_state.write_data[11]``
     - ``u_cell_state.g_ram[2].u_ram.u_macro``
     - data 75 ps over 4 cells; largest SDFHx1 36, BUFx2 22; clock skew +24 ps; hold time 50 ps
   * - func
     - TT
     - hold
     - +17.5
     - ``scan_in[14]``
     - ``u_verifier.slot_pos[349]``
     - data 64 ps over 4 cells; largest BUFx2 29, BUFx2 20; hold time 4 ps
   * - func
     - SS
     - hold
     - +22.7
     - ``scan_in[14]``
     - ``u_verifier.slot_pos[349]``
     - data 87 ps over 4 cells; largest BUFx2 43, BUFx2 29; hold time 9 ps
   * - shift
     - SS
     - setup
     - +141.2
     - ``rst_n``
     - ``u_scheduler.rd_req_index[9]``
     - data 421 ps over 17 cells; largest OA211x2 51, AO332x1 50; setup time 17 ps
   * - shift
     - SS
     - setup
     - +142.9
     - ``rst_n``
     - ``u_scheduler.rd_req_index[4]``
     - data 419 ps over 17 cells; largest AO332x1 49, OA211x2 49; setup time 17 ps
   * - shift
     - SS
     - setup
     - +143.5
     - ``rst_n``
     - ``u_scheduler.rd_req_index[3]``
     - data 419 ps over 17 cells; largest AO332x1 49, OA211x2 49; setup time 17 ps
   * - shift
     - FF
     - hold
     - +8.7
     - ``u_cell_state.write_data[11]``
     - ``u_cell_state.g_ram[2].u_ram.u_macro``
     - data 75 ps over 4 cells; largest SDFHx1 36, BUFx2 22; clock skew +24 ps; hold time 50 ps
   * - shift
     - TT
     - hold
     - +16.4
     - ``scan_in[9]``
     - ``u_apb_regs.u_config_crossing.cfg_bus_thr_sss[5]``
     - data 83 ps over 4 cells; largest HB4xp67 61, BUFx2 22; hold time 8 ps
   * - shift
     - SS
     - hold
     - +22.7
     - ``scan_in[14]``
     - ``u_verifier.slot_pos[349]``
     - data 87 ps over 4 cells; largest BUFx2 43, BUFx2 29; hold time 9 ps

The base's worst setup path is still the report port's fill count behind `rpt_ready` (+24.4 ps: the 450 ps
budget, a five-adder chain and a setup time of 16 ps), 5 ps less than in R12 after the new grid moved the
placement. The next is the correlator's energy limit compare (+39.2 ps, 808 ps of data over 25 cells, 11 of
them adder cells, with the capture clock 39 ps early). Next for margin we would try, in this order: a bounding
region that keeps the fill count's cells beside the `rpt_ready` pin and away from the spare grid; then computing
fill + 1, fill and fill - 1 ahead of `rpt_ready` and selecting with it, which takes the adders off the port path
but is an RTL change; and for the correlator a carry-select split of the energy sum. Hold is bound by the
history banks' 50 ps typical-view hold time at FF in func mode (+9.2 ps) and by the status crossing's snapshot
registers in shift mode (+7.7 ps), which the ECO stage holds at its 6 ps margin.

In the final drop the report port path has +92.5 ps; its worst setup paths are now the verifier's occasion time
(+85.2 ps) and the cell state's entry-valid flag (+90.6 ps). Its worst hold is a cell-state register file's
write data at FF (+8.7 ps), in both modes.

Our own checks and pin identity
-------------------------------

In the same `make signoff` (exit 0), on both final layouts::

    PASS utilization: 45.0% = standard cells 10804 um2 / (core 37465 - macros 12533 - keep-out 900) um2,
         limit 48.0%; spares 85.1 um2 of the cells
    PASS slvt_share: 12.2% = 8650 SLVT of 71185 standard cells, limit 28.0%
    PASS keepout: 30 x 30 um at (207.60, 127.68), 75859 routed nets not inspected for it, empty and blocked
         on M1 to M9
    PASS spares: 714 planned spare cells in 42 groups, 84 flip-flops, moved at most 2.14 um (limit 5.0 um),
         each fixed, clear of the keep-out and the channel mouths, inputs tied in its group, outputs open
    PASS revision_ties: 8 of 8 revision tie cells, each pair abutting in one row and fixed
    scan_flush: PASS, 28992 bits checked at each of 2 pclk offsets
    four_state: PASS, 1106 clk and 102 pclk edges checked
    PASS utilization: 48.7% = standard cells 11708 um2 / (core 37465 - macros 12533 - keep-out 900) um2,
         target 47.0 to 49.0%; spares 85.1 um2 of the cells
    PASS slvt_share: 12.2% = 9377 SLVT of 76720 standard cells, limit 28.0%
    scan_flush: PASS, 31168 bits checked at each of 2 pclk offsets
    four_state: PASS, 1106 clk and 102 pclk edges checked
    PASS pin_identity build/flow/final/drsd.def: 470 signal pins identical in name, layer, shape and position
    PASS pin_identity build/final_drop/final/drsd.def: 470 signal pins identical in name, layer, shape and position
    FAIL pin_identity build/flow/final/moved_pin.def: 1 differences, first: apb_paddr[0] ...

The last line is the check seen to fail on a layout with one pin moved by a track, as it must. Every other
floorplan rule (pin sides and order, macros, layers, scan cells and chains) passed on both layouts, and the
clock report ran on both.

.. image:: layout.png

.. image:: r14_final_layout.png

The routed base and final drop, cells coloured by unit, spare groups as yellow squares and the revision tie
cells in black (`scripts/layout_picture.py`).

Not run
-------

- No metal-only fix was made on a spare or a revision tie pair.
