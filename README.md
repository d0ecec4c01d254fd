# gingersnap-drsd

drsd is the LTE-LAA discovery reference signal detector of a handset modem. On up to four carriers it finds
the DRS occasions that float inside each DMTC window after failed listen-before-talk, confirms each cell by its
PSS, SSS and port-0 CRS, tracks 32 cells per carrier and reports each occasion with its timing and RSRP on a
64-bit valid/ready port. Configuration is APB. It is one flat ASAP7 block at 1105.92 MHz with 21 SRAM macros
(16 history banks, one DFT buffer, four cell-table register files). Two revisions share one outline and pin
set: the base, and the final drop, which adds CSI-RSRP (two CSI-RS resources per carrier, measured for every
confirmed cell and reported as types 4 and 5).

![layout](runs/layout.png)

The picture is the base's routed layout of release 1.3 (R20), cells coloured by unit, spare groups as yellow
squares, the revision tie cells black, macros grey, the keep-out hatched and the pins marked on their edges
(`scripts/layout_picture.py`). [runs/r19_final_layout.png](runs/r19_final_layout.png) shows the final drop's.

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst) and
the chip-level notes, with the hand-off views, supply bumps and pin reference, are in
[doc/integration.rst](doc/integration.rst). Runs are recorded in [runs/](runs/).

## Status

**Release 1.3** is an all-layer revision of both revisions, in the same outline and pins, for power. It is not
signed off yet. Synthesis now turns the load enables of the register banks into clock gates, the scan chains are
stitched again by clock leaf once the tree stands, and every hold repair keeps the 8 ps margin that the
comparison of the flow's hold with the sign-off's asks (records R18 and R19). The final drop carries metal
revision 1's change (IRQ_STATUS and IRQ_ENABLE bit 5) in its RTL, so its 18 flip-flops are scan flip-flops on the
chains, and REVISION and CAPS read as in release 1.2 (base 0x00 and 0x043, final drop 0x11 and 0x143). The
spare groups take the mix that metal revision 1 used (48 groups, 768 cells).

In a clean clone of commit 5babf6a (record R20), `signoff run signoff/drsd.toml --record` gives `SIGNOFF PASS
drsd` (28 checks) at 33.34 mW, 17.9% below release 1.2, our own checks of the base and the pin identity of both
layouts pass, and the final drop's own checks pass but for its utilization (listed below). The final drop's record run had passed 25 checks when this was written (among them equiv, slack, electrical, power at 34.79 mW, 15.6% below metal revision 1 of release 1.2, ir, crossings, frozen and lvs); mutants, gatesim, drc and goals had not ended, so it has no verdict. The one `make signoff` on a clean checkout and the release runs (`--release`) are still to
come, so 1.3 is not released.

Figures come from the run named in the last column. Paths through the SRAMs rest on typical-only views and are
estimates, as are power and drop.

| Target | Required | Base | Final drop | Release 1.2 (base, final drop) | Source |
|---|---|---|---|---|---|
| power | on the workload at SS, 10% below release 1.2: at most 36.5 mW and 37.1 mW | 33.34 mW | 34.79 mW | 40.6 mW, 41.2 mW | R20 |
| hold cells | at most half of release 1.1's: 2,265 and 2,626 | 1,617 | 2,167 | 4,530, 5,252 | R18, R20 (`make hold-buffers`) |
| core clock, setup | 1105.92 MHz at SS 0.63 V 100 C, 5% OCV, 27 ps, at least +20 ps | +38.3 ps | +86.5 ps | +24.4 ps, +85.5 ps | R20 |
| hold, both modes | at least +3 ps at SS, TT and FF | +6.3 ps (shift FF) | +6.8 ps (shift FF) | +7.7 ps, +7.4 ps | R20 |
| static IR drop | at most 2.7% per rail at SS | VDD 2.11%, VSS 1.96% | VDD 2.11%, VSS 1.96% | 2.12/2.05%, 2.12/2.07% | R20 |
| utilization | base about 44%, final drop 47% to 49% | 40.2% | 44.3%, missed | 45.0%, 48.7% | R19, R20 (check_floorplan) |
| Vt mix | SLVT at most 28% of cells | 9.1% | 16.0% | 12.2%, 12.2% | R20 (check_floorplan) |
| outline, keep-out, pins | identical to flow/drsd_outline.def | pin identity passes | frozen 4 of 4, pin identity passes | same | R20 |
| layers | signals on M1 to M7 | M2 to M7 | M2 to M7 | same | check_floorplan |
| scan | 16 chains, flush | 16 of 869 or 870, flush passes | 16 of 941 or 942, the 18 bit-5 flip-flops among them | 16 chains; the fix's 18 flip-flops on none | R20 |
| throughput | 23.04 M correlations/s | 25.46 per us | 25.46 per us | same | R20 |
| DRC, LVS, routing, equivalence | clean | pass | frozen, equiv and LVS pass; DRC and routing had not ended | pass | R20 |
| coverage, mutants | the limits' bars | 99.6% lines, 98.8% branches, 27 of 30, 19 of 20 | coverage passes, mutants 26 of 30, 19 of 20 (in CI's run of the check; the record run's had not ended) | 27/30 and 19/20, 26/30 and 19/20 | R20 |
| size | about 50,000 cells (54,000 final drop), 21 macros | 49,837 synthesized, 56,371 placed | 54,355 synthesized, 62,756 placed | 60,817, 65,730 | R20 |
| revision | REVISION and CAPS as release 1.2 | 0x00, 0x043 | 0x11, 0x143 | same | bench apb run |

Closed: release 1.2 (below); the measurement before the change (R18: power by group, class and unit, hold
cells by class and cause, the flow's hold against the sign-off's); the power estimate before routing (`make
power-estimate`, 40.89 mW at the clock tree against 40.60 mW at sign-off for release 1.2's base); the changes
and their gains (R19); the spare mix and its rule; review row R5-5 (the fix's flip-flops are on the chains);
release 1.2 rebuilt from its commit with its three DEFs equal to R17's (`make release-1.2`); the hand-off views
of both 1.3 layouts (`make handoff-all` on a second clean clone of 5babf6a, whose final DEFs equal the record
run's, wrote all eleven views of each, the spare inventory with 768 spares among them).

Open:

- The one `make signoff SIGNOFF_ARGS=--record` on a clean checkout, then `--release` for both revisions.
  The final drop's record run had not ended: mutants, gatesim, drc and goals were still running.
- The final drop's utilization is 44.3% against 47% to 49% (signoff/pending, utilization_final_drop). The clock
  gates replace about 6,000 enable multiplexers in a frozen outline, and the design is not padded.
- Hold repair still gives more than its margin: 1,070 of the base's 1,205 endpoints with hold cells keep more
  than 20 ps at every corner at sign-off (R20), which is where the next cut of hold cells lies.
- The power estimate before routing lies within 1% of the sign-off in all on release 1.2's base, but up to 4%
  (clock) and 7% (switching) off by group (R19).
- Mutant survivors are argued in the specification (section Verification status), not caught, as in release 1.2.
  The bench does not check when a report leaves the block, only its content and order.
- The final drop's bench runs take about 160 s in all against the 40 s that the sign-off command advises, so its
  gate simulation needs three times the usual time-out.

**Release 1.2**, the previous release, is commit 3b2fc2c (record R17, `make signoff SIGNOFF_ARGS=--release` on a
clean clone: SIGNOFF PASS drsd, 29 checks, and SIGNOFF PASS drsd_final_m1, 30 checks, with the layouts of commit
1d95ffd). It is metal revision 1 of the final drop: IRQ_STATUS bit 5 (CSI update discarded), its enable and
REVISION 0x11, made in metal alone on release 1.1's final-drop database with 162 spare cells, and the base of
release 1.1. `make release-1.2` rebuilds its three layouts. Release 1.1 is commit 91ffbc7 (record R14) and
release 1.0 commit 43e3164 (record FD2).

## Building and testing

The test command, which CI runs, is

    make ci

`.ci/run` on a clean clone of commit 55cec87 with an empty HOME passed in 2,776 s (46 minutes), beside the final
drop's record run; later commits change only records and documents. The CI of the landing before (commit d5d8cd9)
took 3,739 s.

It runs the sign-off command's lock, design, bench, coverage and mutant checks on the RTL of both revisions (the
final drop's after `make eco` applies the patches of eco/ to a copy of the frozen RTL and bench: release 1.1's
final drop and metal revision 1's change), synthesis, the floorplan from the outline-and-pin DEF, power grid,
scan insertion and stitching, spare cells and placement of the base, the equivalence proof of the placed
netlist against the RTL, the early sign-off on the placed DEF, the floorplan and scan, spare and revision-tie
rules of `scripts/check_floorplan.py`, the scan flush, the four-state reset run on the RTL and on the synthesized
netlist, the final drop's port
comparison, the unit test of the APB registers' bit 5 (tests/apb_irq_tb.sv, `make m1-unit`, which must fail on
release 1.1's final drop) and eight hand-written mutants of that logic (`make m1-mutants`), the unit test of the
status crossing's reset (tests/status_crossing_tb.sv, `make status-crossing-unit`), each rule and script also
on a broken input that it must reject.

`make signoff` rebuilds both revisions from a clean checkout to GDS (routing, the ECO stage and the GDS merge
included), runs `signoff` with signoff/drsd.toml and signoff/drsd_final.toml, our own checks on both final
layouts (floorplan rules, clock report, scan flush of the routed netlist along the chains of the second stitch,
four-state run) and the pin identity check of both layouts against flow/drsd_outline.def, and writes the worst
paths per mode and corner (`scripts/worst_paths.py`). `make handoff-all` writes the hand-off views of both
revisions. `make hold-buffers` sorts the hold cells of a finished layout by class and cause, with the sign-off's
hold slack on their endpoints. The scripts of metal revision 1 (`flow/m1_*.tcl`, `scripts/m1_cone.py`, the
`m1-*` targets) stay for a later metal fix; their start check takes release 1.1's final drop alone.
`make power-estimate` estimates the power of the layout in `BUILD` before routing, so that a power change can be
judged at the clock tree. The bench's workload run on a netlist written from `cts/cts.odb` gives the activity of
every net, and the layout tool reports power at SS in functional mode with parasitics estimated from the
placement. The macro adder of the limits is shown as a row of its own, and `scripts/power_breakdown.py` sums the
power by cell class and unit, also for the sign-off's per-instance report. `POWER_STAGE=final` takes the routed
database with its SPEF. The target reads the layout as it stands and builds nothing, and `make
power-estimate-broken` shows its checks failing on broken inputs. The run starts every flip-flop with QN at 0
and every memory word at 0, a start that the bench does not define, and the clock-tree estimate cannot see the
cells that routing adds or resizes.
Build products go to `build/`.

`make release-1.2` rebuilds the three layouts of release 1.2 from commit 3b2fc2c. The commit is extracted with
`git archive` into `build/release_1_2/src` (RELEASE_DIR sets the folder, which is emptied first), with a build
folder of its own, and that commit's `signoff-builds` and `final-m1` are run with THREADS = 4 and without the
sign-off command. The three final DEFs are then compared with the SHA-256 sums recorded from the release build
of record R17 (runs/release_1_2.sha256). `make release-1.2-broken` shows the comparison failing on a wrong sum, a
missing file and an unparsable line. Neither target is part of `make ci`. To sign the layouts off, run `make
signoff SIGNOFF_ARGS=--release` inside the extracted tree, which rebuilds them with that commit's Makefile and
signs them off.

Tools needed: the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD and KLayout for pictures and the GDS merge, Verilator 5, Python 3
with NumPy, GNU patch, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `.ci/run` installs make,
Python, pip, patch, git and NumPy where they are missing.

| Folder | Content |
|---|---|
| rtl/ | the frozen base RTL, SystemVerilog, one module per file; `pss_rom.sv`, `twiddle_rom.sv` and `sss_index_rom.sv` are generated by `model/gen_tables.py` |
| eco/ | the final drop's patch sets (RTL and bench: release 1.1's and metal revision 1's), its file list and its bench runs |
| sim/ | our own simulation models of the three macros, the clock-gate cell and the two tie cells |
| tb/ | the self-checking top-level testbench of the base (twelve runs) |
| model/ | the bit-exact reference model of both revisions and the case generator |
| tests/cases/ | generated stimulus and expected reports (csi_* for the final drop) |
| constraints/ | the SDC of both modes |
| flow/ | the layout scripts (floorplan, power grid, scan, placement, clock tree, routing, ECO, hand-off) and the outline-and-pin DEF |
| tools/ | tool command lines, the synthesis script and tool notes |
| signoff/ | sign-off configurations of both revisions, the locked limits and the list of open items |
| scripts/ | our own checks beside the sign-off command, and the pictures |
| doc/ | specification, interface, review table, integration notes |
| runs/ | the run table and run records |
