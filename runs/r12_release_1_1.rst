R12: whole sign-off of both revisions with spares and the revision register, release 1.1
=========================================================================================

Release 1.1 adds the REVISION register with its four metal-programmable tie pairs (review finding R4-1) and the
42 spare groups of R11 to both revisions, on the outline, keep-out, pins and pin DEF of release 1.0. The die-area
goal of the limits now holds that outline (at most 37,466 um2). We built both revisions from an empty build folder
in a clean clone of commit fe6d025 and ran `make signoff SIGNOFF_ARGS=--record` there.

Failures met on the way
-----------------------

The first record run (commit 289f7f5) failed one check of the base::

    FAIL  crossings    5 of 6 items passed
      fail qualified/u_apb_regs.u_config_crossing.cfg_bus_*: scan_out[11] takes
      u_apb_regs.u_config_crossing.cfg_bus_duration with no select, enable or clock gate that follows from a
      listed synchroniser out of pclk

With the new RTL the stitching by location had ended chain 11 on a held bus register of the configuration
crossing (`cfg_bus_duration[38]`), and chain 8 of the final drop on `cfg_bus_thr_sss[2]`. The last flip-flop of a
chain drives its `scan_out` port in func mode too, so the port became an unqualified receiver of the bus. Before
this release the cuts had fallen elsewhere by chance. flow/scan_stitch.tcl now moves a cut that would end a chain
on such a register by one unit (4 cuts in the base, 1 in the final drop, chains of 866 to 874 and 939 to 942
flip-flops), and fails if a chain still ends on one. `signoff run --only crossings` then passed on both
revisions (6 of 6).

The final drop's sign-off in the clean clone first stopped at once with "SIGNOFF ERROR: ... holds files that
signoff did not write". A sign-off process left over from the stopped run of commit 289f7f5 had written into the
same output folder. We ended it, emptied the folder and ran the same command again in the same clone
(``signoff run signoff/drsd_final.toml --record --out build/final_drop/signoff``). The builds, the base's
sign-off, our own checks and the pin identity check of that `make signoff` are unchanged by this.

Sign-off results
----------------

::

    SIGNOFF PASS drsd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: synth_cells=60817 cell_area_um2=10841 power_mw=40.658 setup_slack_ns=0.029549
             hold_slack_ns=0.007306
    PASS  gatesim      24 of 24 items passed, 3089 s
    PASS  mutants      2 of 2 items passed, 3071 s

The final drop's record run was still running when this session had to end, so it has no verdict. The 22
checks that had finished all passed, with no failure::

    PASS  lock, size, structure, bench (16 of 16, the runs 82 s in all), design, frozen (4 of 4), grid,
          coverage, placement, electrical, parasitics, corners, slack (36 of 36), crossings (6 of 6), lvs (7 of 7),
          constrained, exceptions, clocks, sdc, equiv (6 of 6), power, ir (2 of 2)

Gate simulation, mutants, DRC, routing, rtl and macros had not ended, and the run wrote no figures. Slack and
drop of the final drop below come from its timing reports and the drop analysis's own logs in that run. Its
VDD drop is 2.71%, worst at (227.3, 127.2) um in the rows just below the keep-out, against 2.12% in the timing-only
run of R11. That passes the limit of 3% but misses the 2.7% asked for release 1.1, and its cause is not yet
found (signoff/pending).

=============================  ===================  ===================  ========================
Figure                         Base, 1.0 (FD2)      Base, 1.1            Final drop, 1.1
=============================  ===================  ===================  ========================
synthesized cells              61,026               60,817               65,234 (synthesis)
placed standard cells          70,840               71,245               76,556
spare cells (with ties)        none                 714                  714
standard-cell area             10,796 um2           10,841 um2           11,693 um2
utilization (own definition)   44.9%                45.1%                48.7%
SLVT share                     11.2%                12.4%                12.8%
setup slack, func SS           +42.5 ps             +29.5 ps             +41.4 ps
setup slack, shift SS          +143.3 ps            +146.2 ps            +139.1 ps
hold slack, func SS/TT/FF      +32.1/+18.6/+6.4     +31.3/+20.6/+9.0     +25.2/+14.9/+7.9
hold slack, shift SS/TT/FF     +20.4/+12.7/+6.4     +20.0/+12.6/+7.3     +25.2/+14.9/+7.9
static drop VDD / VSS          2.13 / 2.12%         2.12 / 2.05%         2.71 / 2.40%
power (workload, SS)           40.7 mW              40.7 mW              not reported
coverage, lines / branches     99.6 / 98.8%         99.6 / 98.8%         pass
mutants caught, all / control  27 of 30 / 19 of 20  27 of 30 / 19 of 20  not ended
routing, DRC, LVS              pass                 pass                 LVS pass, rest not ended
=============================  ===================  ===================  ========================

The final drop's 1.0 figures are in *FD2: whole sign-off of both revisions, and release 1.0* (setup +73.7 ps,
hold +8.0 ps, 41.4 mW). Slack is the sign-off's, and paths through the SRAMs rest on typical-only views and are
estimates, as are power and drop. The hold margin stays above +7 ps in every mode and corner of both revisions
since the ECO stage's margin was raised to 6 ps (R11).

Worst paths
-----------

From `scripts/worst_paths.py` on each sign-off's timing reports (written by `make signoff` beside each
revision's log). Setup is at SS, hold at SS, TT and FF.

.. list-table:: Worst paths of the base (commit fe6d025)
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
     - +29.5
     - ``rpt_ready``
     - ``u_report_port.fill[4]``
     - data 341 ps over 13 cells; 5 adder cells; largest FAx1 44, FAx1 44; input delay 450 ps; setup time 16 ps
   * - func
     - SS
     - setup
     - +58.0
     - ``rpt_ready``
     - ``u_report_port.fill[2]``
     - data 306 ps over 13 cells; 4 adder cells; largest FAx1 46, HB1xp67 40; input delay 450 ps; setup time 23 ps
   * - func
     - FF
     - hold
     - +9.0
     - ``u_history_writer.sample_data[155]``
     - ``u_history_writer.g_bank[10].u_bank.u_macro``
     - data 78 ps over 3 cells; largest SDFHx1 43, fakeram_256x64 19; clock skew +25 ps; hold time 50 ps
   * - func
     - TT
     - hold
     - +20.6
     - ``apb_pwdata[17]``
     - ``u_apb_regs.reg_open[41]``
     - data 62 ps over 5 cells; largest AO32x1 29, BUFx3 19; hold time 6 ps
   * - func
     - SS
     - hold
     - +31.3
     - ``apb_pwdata[17]``
     - ``u_apb_regs.reg_open[41]``
     - data 85 ps over 5 cells; largest AO32x1 35, BUFx3 30; hold time 8 ps
   * - shift
     - SS
     - setup
     - +146.2
     - ``rst_n``
     - ``u_scheduler.rd_req_index[1]``
     - data 419 ps over 17 cells; largest OR3x4 63, AND5x1 51; setup time 24 ps
   * - shift
     - SS
     - setup
     - +146.5
     - ``rst_n``
     - ``u_scheduler.rd_req_index[2]``
     - data 419 ps over 17 cells; largest OR3x4 63, AND5x1 51; setup time 23 ps
   * - shift
     - FF
     - hold
     - +7.3
     - ``u_apb_regs.u_config_crossing.cfg_bus_cell_select[1]``
     - ``u_apb_regs.u_config_crossing.cell_select[1]``
     - data 46 ps over 4 cells; largest SDFHx1 30, AO32x1 11; clock skew +25 ps; hold time 6 ps
   * - shift
     - TT
     - hold
     - +12.6
     - ``u_apb_regs.u_status_crossing.status_bus_confirm_count[11]``
     - ``u_apb_regs.u_status_crossing.snap_confirm_count[11]``
     - data 51 ps over 3 cells; largest SDFHx1 46, OAI22x1 6; clock skew +26 ps; hold time 5 ps
   * - shift
     - SS
     - hold
     - +20.0
     - ``u_apb_regs.u_status_crossing.status_bus_confirm_count[11]``
     - ``u_apb_regs.u_status_crossing.snap_confirm_count[11]``
     - data 73 ps over 3 cells; largest SDFHx1 65, OAI22x1 8; clock skew +37 ps; hold time 8 ps

.. list-table:: Worst paths of the final drop (commit fe6d025)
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
     - +41.4
     - ``rpt_ready``
     - ``u_report_port.fill[4]``
     - data 327 ps over 12 cells; 4 adder cells; largest HB1xp67 60, AO21x2 46; input delay 450 ps; setup time 18 ps
   * - func
     - SS
     - setup
     - +47.1
     - ``rpt_ready``
     - ``u_report_port.fill[2]``
     - data 316 ps over 11 cells; 3 adder cells; largest FAx1 66, HB1xp67 60; input delay 450 ps; setup time 23 ps
   * - func
     - FF
     - hold
     - +7.9
     - ``u_history_writer.sample_data[54]``
     - ``u_history_writer.g_bank[3].u_bank.u_macro``
     - data 78 ps over 4 cells; largest SDFHx1 33, HB1xp67 23; clock skew +24 ps; hold time 50 ps
   * - func
     - TT
     - hold
     - +14.9
     - ``apb_pwdata[22]``
     - ``u_apb_regs.reg_period[70]``
     - data 60 ps over 5 cells; largest AO32x1 24, BUFx5 22; hold time 8 ps
   * - func
     - SS
     - hold
     - +25.2
     - ``scan_in[3]``
     - ``u_verifier.u_sss.queue_re[6][14]``
     - data 86 ps over 4 cells; largest BUFx12f 35, BUFx2 33; hold time 9 ps
   * - shift
     - SS
     - setup
     - +139.1
     - ``rst_n``
     - ``u_apb_regs.u_config_crossing.open_load[3]``
     - data 414 ps over 14 cells; largest OR2x4 56, AND3x2 46; setup time 26 ps
   * - shift
     - SS
     - setup
     - +144.9
     - ``rst_n``
     - ``u_apb_regs.u_config_crossing.open_load[1]``
     - data 411 ps over 14 cells; largest OR2x4 56, AND3x2 46; setup time 23 ps
   * - shift
     - FF
     - hold
     - +7.9
     - ``u_history_writer.sample_data[54]``
     - ``u_history_writer.g_bank[3].u_bank.u_macro``
     - data 78 ps over 4 cells; largest SDFHx1 33, HB1xp67 23; clock skew +24 ps; hold time 50 ps
   * - shift
     - TT
     - hold
     - +14.9
     - ``apb_pwdata[22]``
     - ``u_apb_regs.reg_period[70]``
     - data 60 ps over 5 cells; largest AO32x1 24, BUFx5 22; hold time 8 ps
   * - shift
     - SS
     - hold
     - +25.2
     - ``scan_in[3]``
     - ``u_verifier.u_sss.queue_re[6][14]``
     - data 86 ps over 4 cells; largest BUFx12f 35, BUFx2 33; hold time 9 ps


The base's worst setup path is the same as in 1.0: the report port's fill count takes `rpt_ready` after its
450 ps budget and runs it through a four- to five-adder chain. It lost 13 ps to the placement around the spare
groups in the east strip. Next for margin we would try, in this order: a bounding region that keeps the fill
count's cells beside the `rpt_ready` pin and away from the spare grid, then computing fill + 1, fill and fill - 1
ahead of `rpt_ready` and selecting with it, which takes the adders off the port path but is an RTL change. The
SSS detector's 24-bit metric accumulation, a ripple of full adders, is the next internal path (+58 ps in 1.0)
and would take a carry-select split. Hold is bound by the history banks' 50 ps typical-view hold time at FF and by
the crossings' capture registers in shift mode, which the ECO stage holds at its 6 ps margin.

The final drop's worst setup path is the same report port path (+41.4 ps), and the DFT and correlator paths
that led in 1.0 and in the timing-only run of R11 (+21.3 ps, a correlator lane's product) now have more slack
after the placement changed with the scan cuts. The same two steps would serve it. Its worst hold is again a
history bank's write data at FF (+7.9 ps).

Our own checks and pin identity
-------------------------------

In the same `make signoff`, on both final layouts::

    PASS utilization: 45.1% = standard cells 10841 um2 / (core 37465 - macros 12533 - keep-out 900) um2,
         limit 48.0%; spares 85.1 um2 of the cells
    PASS slvt_share: 12.4% = 8800 SLVT of 71245 standard cells, limit 28.0%
    PASS spares: 714 planned spare cells in 42 groups, 84 flip-flops, moved at most 2.14 um (limit 5.0 um),
         each fixed, clear of the keep-out and the channel mouths, inputs tied in its group, outputs open
    PASS revision_ties: 8 of 8 revision tie cells, each pair abutting in one row and fixed
    scan_flush: PASS, 28992 bits checked at each of 2 pclk offsets
    PASS utilization: 48.7% = standard cells 11693 um2 / (core 37465 - macros 12533 - keep-out 900) um2,
         target 47.0 to 49.0%; spares 85.1 um2 of the cells
    PASS slvt_share: 12.8% = 9791 SLVT of 76556 standard cells, limit 28.0%
    scan_flush: PASS, 31168 bits checked at each of 2 pclk offsets
    four_state: PASS, 1106 clk and 102 pclk edges checked (each revision)
    PASS pin_identity build/flow/final/drsd.def: 470 signal pins identical in name, layer, shape and position
    PASS pin_identity build/final_drop/final/drsd.def: 470 signal pins identical ...
    FAIL pin_identity build/flow/final/moved_pin.def: 1 differences, first: apb_paddr[0] ...

The last line is the check seen to fail on a layout with one pin moved by a track, as it must. The clock report
ran on both layouts. A second clean clone of the same commit built both revisions to the same final DEFs
(identical sha256), and its `make handoff-all` wrote all eleven views of each revision, the spare inventory
drsd_spares.csv (714 spares and the 8 revision tie cells) included.

.. image:: layout.png

.. image:: r12_final_layout.png

The routed base and final drop, cells coloured by unit, spare groups as yellow squares and the revision tie
cells in black (`scripts/layout_picture.py`).

Not run
-------

- The end of the final drop's record run (above), and so its verdict and figures.
- `signoff run --release` for either revision. A release run compares its figures with the record, so it must
  follow the record run, and no time was left for it in this session.
  The release runs of 1.0 (FD2) cover the layouts without spares only.
- No metal-only fix was made on a spare or a revision tie pair.
