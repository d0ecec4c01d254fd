FD2: whole sign-off of both revisions, and release 1.0
=======================================================

Both revisions were built from an empty build folder in a clean clone (`make -j 2 signoff-builds`, commit
6a729dc), which took under five minutes for the two layouts at four threads each. A second clean clone of
commit 3a79ade built them again to byte-identical final DEFs.

Record runs
-----------

On the first clone, ``signoff run signoff/drsd.toml --record`` passed with the figures of R10, unchanged (61
minutes)::

    SIGNOFF PASS drsd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=10796 power_mw=40.74 setup_slack_ns=0.042477 hold_slack_ns=0.006443

The final drop's ``signoff run signoff/drsd_final.toml --record``, side by side with it, passed 28 checks and
failed the gate simulation by time-outs alone::

    PASS  frozen       4 of 4 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    FAIL  gatesim      13 of 24 items passed, 3745 s
      fail final/test=workload,csi_one: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
      fail final/test=samepss,csi_config: ... not run, since test=cluster,csi_cluster.seed1 had timed out
    PASS  mutants      2 of 2 items passed, 3988 s
    figures: synth_cells=65533 cell_area_um2=11660 power_mw=41.371 setup_slack_ns=0.073653 hold_slack_ns=0.008044
    SIGNOFF FAIL drsd_final (not signed off): 28 passed; failed: gatesim

Every run of the synthesized netlist passed (the longest in 548 s). The routed netlist simulates at about 2.5
us/s, and the final drop's runs chain a CSI case after each base run, so they simulate up to 3 ms: the runs that
finished took 700 to 1,110 s, and the rest ran out of the 20-minute time-out while both sign-offs and a mutant
run shared the 15 cores (load average 30). The bench check notes the cause itself: "the runs took 92 s in all;
over 40 s makes gatesim and mutants slow".

Fix: `patience = 3` in signoff/drsd_final.toml, which triples every tool's time-out, and `make signoff` runs the
two sign-offs one after the other. The bench is not shortened; its length stays open (below). The record run
wrote the final drop's figures to runs/signoff.csv.

Release runs
------------

On the second clone, pulled to commit 9fa1858 (with the csi_rescan case of commit 3a79ade in the final drop's
apb run)::

    signoff run signoff/drsd.toml --release
    PASS  mutants      2 of 2 items passed, 2483 s
    PASS  gatesim      24 of 24 items passed, 2655 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS drsd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/drsd_final.toml --release
    PASS  frozen       4 of 4 items passed
    PASS  bench        16 of 16 items passed, 189 s
            note: the runs took 81 s in all; over 40 s makes gatesim and mutants slow
    PASS  gatesim      24 of 24 items passed, 5478 s
    PASS  mutants      2 of 2 items passed, 5492 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS drsd_final: 30 passed; not applicable: antenna, rebuilt, levels, faults

The base's release run took 44 minutes and the final drop's 92, partly side by side. The longest run of the final
drop's routed netlist took 1,917 s, so the longer time-out was needed. Coverage in the final drop's release run is
99.6% of lines (2,749 of 2,761) and 98.7% of branches (1,491 of 1,511). Its mutant check caught 26 of 30 drawn
over all modules (85% required) and 19 of 20 in control logic (70% required), with the csi_rescan case catching
mutant 91, which the record run, before that case, had left as a second control survivor.

Worst slack per mode and corner of the final drop (sign-off; SRAM paths are estimates on typical-only views):

=======  ==========  ==========  ==========  ==========
Mode     Setup SS    Hold SS     Hold TT     Hold FF
=======  ==========  ==========  ==========  ==========
func     +73.7 ps    +27.8 ps    +19.3 ps    +8.0 ps
shift    +102.9 ps   +26.0 ps    +15.5 ps    +8.0 ps
=======  ==========  ==========  ==========  ==========

=============================  ==================  ==================
Figure                         Base (R10, FD2)     Final drop (FD2)
=============================  ==================  ==================
synthesized cells              61,026              65,533
cells, buffers and ties aside  60,913              65,394
standard-cell area             10,796 um2          11,660 um2
utilization (own definition)   44.9%               48.5%
setup slack, func SS           +42.5 ps            +73.7 ps
hold slack, worst              +6.4 ps             +8.0 ps
static drop VDD / VSS          2.13% / 2.12%       2.12% / 2.05%
power (workload, SS)           40.7 mW             41.4 mW
routing, DRC, LVS              pass                pass
=============================  ==================  ==================

Our own checks, pin identity and hand-off views
-----------------------------------------------

.. image:: fd2_final_layout.png

The final drop's routed layout, cells coloured by unit (`scripts/layout_picture.py`).


On the first clone, ``make own-checks`` for each revision and ``make pin-identity pin-identity-broken``::

    PASS utilization: 44.9% = standard cells 10796 um2 / (core 37465 - macros 12533 - keep-out 900) um2
    PASS slvt_share: 11.2% = 7937 SLVT of 70840 standard cells, limit 28.0%
    scan_flush: PASS, 28864 bits checked at each of 2 pclk offsets
    PASS utilization: 48.5% = standard cells 11660 um2 / (core 37465 - macros 12533 - keep-out 900) um2,
         target 47.0 to 49.0%
    PASS slvt_share: 11.8% = 9050 SLVT of 76635 standard cells, limit 28.0%
    scan_flush: PASS, 31136 bits checked at each of 2 pclk offsets
    four_state: PASS, 1106 clk and 102 pclk edges checked (each revision)
    PASS pin_identity build/flow/final/drsd.def: 470 signal pins identical in name, layer, shape and position
    PASS pin_identity build/final_drop/final/drsd.def: 470 signal pins identical ...
    FAIL pin_identity build/flow/final/moved_pin.def: 1 differences, first: apb_paddr[0] ...

The last line is the check seen to fail on a layout with one pin moved by a track, as it must.

`make handoff-all` on the first clone wrote all ten views of each revision, each Liberty view in a session with
one corner loaded. The fast view's clock-to-output of `rpt_valid` is 231 to 341 ps against 400 to 639 ps in the
slow one, so it does not carry the slow delays.

One `make signoff`
------------------

A third clean clone of commit 43e3164, with an empty build folder, ran `make signoff` as one command: both
builds, the two sign-offs in turn, our own checks of each revision and the pin identity. It ended with exit 0 in
89 minutes (base sign-off 28 minutes, final drop 57, with the cores to themselves)::

    ==> build/flow/signoff.log <==
    SIGNOFF PASS drsd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    ==> build/final_drop/signoff.log <==
    SIGNOFF PASS drsd_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    scan_flush: PASS, 28864 bits checked at each of 2 pclk offsets
    scan_flush: PASS, 31136 bits checked at each of 2 pclk offsets
    PASS pin_identity build/flow/final/drsd.def: 470 signal pins identical in name, layer, shape and position
    PASS pin_identity build/final_drop/final/drsd.def: 470 signal pins identical ...

The figures equal those of the record and release runs above. The final drop's gate simulation took 3,272 s
and its bench 74 s.

Open
----

- The final drop's bench takes 74 to 92 s over its twelve runs against the 40 s that the sign-off command
  advises. Its gate simulation and mutant checks are slow for that reason, and need the longer time-out.
- The survivors of the final drop's mutant draw (2, 6, 12 and 30 over all modules, 98 in control logic) are
  argued in *drsd specification and plan*, section Verification status, and not caught. The csi_rescan case
  catches mutant 91 only with the start values of the sign-off's runs.
