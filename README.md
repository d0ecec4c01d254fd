# gingersnap-drsd

drsd is the LTE-LAA discovery reference signal detector of a handset modem. On up to four carriers it finds
the DRS occasions that float inside each DMTC window after failed listen-before-talk, confirms each cell by its
PSS, SSS and port-0 CRS, tracks 32 cells per carrier and reports each occasion with its timing and RSRP on a
64-bit valid/ready port. Configuration is APB. It is one flat ASAP7 block at 1105.92 MHz with 21 SRAM macros
(16 history banks, one DFT buffer, four cell-table register files). Two revisions share one outline and pin
set: the base, and the final drop, which adds CSI-RSRP (two CSI-RS resources per carrier, measured for every
confirmed cell and reported as types 4 and 5).

![layout](runs/layout.png)

The picture is the base's routed layout of R10, cells coloured by unit, macros grey, the keep-out hatched
and the pins marked on their edges (`scripts/layout_picture.py`).

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst) and
the chip-level notes, with the hand-off views, supply bumps and pin reference, are in
[doc/integration.rst](doc/integration.rst). Runs are recorded in [runs/](runs/).

## Status

**Release 1.0**: both revisions are signed off from one outline-and-pin DEF. Record FD2 holds the runs, made on
clean clones with build folders that started empty:

- The **base** ends in `SIGNOFF PASS drsd` with `signoff run signoff/drsd.toml --record` (commit 6a729dc, 28
  checks passed, the figures of R10 unchanged) and with `--release` (commit 9fa1858, 29 passed).
- The **final drop** ends in `SIGNOFF PASS drsd_final` with `signoff run signoff/drsd_final.toml --release`
  (commit 9fa1858, 30 passed). Its record run (commit 6a729dc) passed 28 checks and failed the gate simulation
  on time-outs alone, which the longer time-out of its sign-off configuration (commit 56d68df) mends.
- `make signoff` on a clean checkout of commit 43e3164 rebuilt both revisions and ended with exit 0 in 89
  minutes: `SIGNOFF PASS` for both, and our own checks (floorplan and SLVT rules, clock report, scan flush of
  the routed netlist, four-state reset run) and the pin identity check pass on both layouts.
- `make handoff-all` writes every hand-off view of both revisions.
- signoff/pending is empty.

Figures come from the run named in the last column (R10 and FD2 for the base give the same figures); paths
through the SRAMs rest on typical-only views and are estimates.

| Target | Required | Base | Final drop | Source |
|---|---|---|---|---|
| core clock, setup | 1105.92 MHz at SS 0.63 V 100 C, 5% OCV, 27 ps | +42.5 ps worst slack | +73.7 ps | R10, FD2 |
| hold, both modes | >= 0 at SS, TT and FF, 8 ps | +6.4 ps worst; shift SS +20.4 ps | +8.0 ps worst; shift SS +26.0 ps | R10, FD2 |
| APB clock | 100 MHz, asynchronous | met; crossings checked | met; crossings checked | FD2 |
| port budgets | carriers 400 ps, result 450 ps, APB 5 ns | sdc and slack checks pass | sdc and slack checks pass | FD2 |
| modes, scan | functional and shift, 16 chains | both timed; 16 chains of 869 to 870 flip-flops, flush passes | 16 chains of 940 to 941, flush passes | FD2 |
| outline | about 1.5:1, fixed for both revisions | 237.6 x 157.68 um (1.51), 37,465 um2 (at most 38,393) | same DEF, frozen check passes | R07, FD2 |
| utilization | base about 44%, final drop 48% | 44.9% | 48.5% | FD2 (check_floorplan) |
| keep-out | 30 x 30 um north-east | empty and blocked on M1 to M9 | same | check_floorplan |
| pins | carriers west; result, APB, irq east; same in both | 470 pins on their edges, in order | identical to the DEF in name, layer, shape, position | check_floorplan, pin_identity |
| layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, supply M1, M2, M8, M9 | same | FD2 |
| Vt mix | SLVT at most 28% of cells | 11.2% | 11.8% | FD2 (check_floorplan) |
| static IR drop | within 3% per rail at SS | VDD 2.13%, VSS 2.12% | VDD 2.12%, VSS 2.05% | FD2 |
| size | about 50,000 cells (54,000 final), 21 macros | 61,026 synthesized, 70,840 placed; LANES = 3 | 65,533 synthesized (+7.4%), 76,635 placed | FD2 |
| throughput | 23.04 M correlations/s | 25.46 per us | 25.46 per us | FD2 |
| DRC, LVS, routing | clean | pass, 0 router violations | pass, 0 router violations | FD2 |
| power | (reported) | 40.7 mW on the workload at SS | 41.4 mW on the CSI workload at SS | FD2 |
| CSI-RSRP | reports checked against the model | n/a | 10 CSI cases in the bench, all pass | FD2 |

Closed: both revisions (RTL, bench, layout, sign-off, release), the outline-and-pin DEF shared by both
(flow/drsd_outline.def, `make outline-def`), the pin identity check (`make pin-identity`, seen to fail on a moved
pin), the hand-off views (`make handoff`, `make handoff-all`), the final drop's specification, review (R3-1 to
R3-11), model, cases, RTL patch and bench patch.

Open:

- The final drop's bench takes about 100 s over its twelve runs (98 s at commit c7c8960) against the 40 s that
  the sign-off command advises, so its gate simulation needs three times the usual time-out and its sign-off
  takes about an hour on 15 cores.
- Mutant survivors are argued in the specification (section Verification status), not caught: 6, 12 and 28 and
  control mutant 97 of the base, and 2, 6, 12 and 30 and control mutant 98 of the final drop. The csi_rescan case
  catches the final drop's mutant 91 from every start tried.
- Both layouts now carry 42 spare groups for metal-only fixes (run R11, 714 cells, utilization 45.1% and 48.6%),
  and only the timing, IR and power checks of the sign-off have run on them, all passing. The whole sign-off of
  the layouts with spares is still to run. The base's shift hold at TT is +2.4 ps on one scan input path, and
  the RTL's revision tie pairs must keep both cells of each pair through synthesis.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks on the RTL of both revisions (the
final drop's after `make eco` applies the patches of eco/ to a copy of the frozen RTL and bench), synthesis, the
floorplan from the outline-and-pin DEF, power grid, scan insertion and stitching and placement of the base, the
equivalence proof of the placed netlist against the RTL, the early sign-off on the placed DEF, the floorplan and
scan rules of `scripts/check_floorplan.py`, the scan flush and the four-state reset run, each rule and script also
on a broken input that it must reject.

`make signoff` rebuilds both revisions from a clean checkout to GDS (routing, the ECO stage and the GDS merge
included), runs `signoff` with signoff/drsd.toml and signoff/drsd_final.toml, our own checks on each final layout
(floorplan rules, clock report, scan flush of the routed netlist, four-state run) and the pin identity check of
both layouts against flow/drsd_outline.def. `make handoff-all` writes the hand-off views of both revisions. Build
products go to `build/`.

Tools needed: the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD and KLayout for pictures and the GDS merge, Verilator 5, Python 3
with NumPy, GNU patch, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `.ci/run` installs make,
Python, pip, patch, git and NumPy where they are missing.

| Folder | Content |
|---|---|
| rtl/ | the frozen base RTL, SystemVerilog, one module per file; `pss_rom.sv`, `twiddle_rom.sv` and `sss_index_rom.sv` are generated by `model/gen_tables.py` |
| eco/ | the final drop's patch set (RTL and bench), its file list and its bench runs |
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
