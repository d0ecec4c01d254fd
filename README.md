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

The **base is signed off**: the whole sign-off run R10 (commit d030477, built from an empty folder) ends in
`SIGNOFF PASS drsd` with 28 checks passed, and our own checks pass on the same layout (floorplan and SLVT rules,
clock report, scan flush of the routed netlist, four-state reset run). signoff/pending is empty.

The **final drop is not yet signed off** as a whole: its first layout (record FD1, commit e581a9c's RTL patch)
passes the sign-off's slack, electrical, IR and size checks and the frozen-outline check, our own checks and the
pin identity, and CI passes its bench, coverage and mutant checks; the whole run of both revisions in one
`make signoff` has not finished at this commit. **Release 1.0 is not marked**: `signoff run --release` has not
passed for both configurations.

Figures come from the run named in the last column; paths through the SRAMs rest on typical-only views and are
estimates.

| Target | Required | Base | Final drop | Source |
|---|---|---|---|---|
| core clock, setup | 1105.92 MHz at SS 0.63 V 100 C, 5% OCV, 27 ps | +42.5 ps worst slack | +73.7 ps | R10, FD1 |
| hold, both modes | >= 0 at SS, TT and FF, 8 ps | +6.4 ps worst; shift SS +20.4 ps | +8.0 ps worst | R10, FD1 |
| APB clock | 100 MHz, asynchronous | met; crossings checked | met (slack check) | R10, FD1 |
| port budgets | carriers 400 ps, result 450 ps, APB 5 ns | sdc and slack checks pass | slack check passes | R10, FD1 |
| modes, scan | functional and shift, 16 chains | both timed; 16 chains of 869 to 870 flip-flops, flush passes | 16 chains of 940 to 941, flush passes | R10, FD1 |
| outline | about 1.5:1, fixed for both revisions | 237.6 x 157.68 um (1.51), 37,465 um2 (at most 38,393) | same DEF, frozen check passes | R07, R10, FD1 |
| utilization | base about 44%, final drop 48% | 44.9% | 48.5% | R10, FD1 (check_floorplan) |
| keep-out | 30 x 30 um north-east | empty and blocked on M1 to M9 | same | check_floorplan |
| pins | carriers west; result, APB, irq east; same in both | 470 pins on their edges, in order | identical to the DEF in name, layer, shape, position | check_floorplan, pin_identity |
| layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, supply M1, M2, M8, M9 | same | R10 |
| Vt mix | SLVT at most 28% of cells | 11.3% | 11.8% | R10, FD1 |
| static IR drop | within 3% per rail at SS | VDD 2.13%, VSS 2.12% | VDD 2.12%, VSS 2.05% | R10, FD1 |
| size | about 50,000 cells (54,000 final), 21 macros | 61,026 synthesized, 70,840 placed; LANES = 3 | 65,554 synthesized (+7.4%), 76,635 placed | R10, FD1 |
| throughput | 23.04 M correlations/s | 25.46 per us | 25.46 per us | R10, CI |
| DRC, LVS, routing | clean | pass, 0 router violations | not run yet | R10 |
| power | (reported) | 40.7 mW on the workload at SS | not run yet | R10 |
| CSI-RSRP | reports checked against the model | n/a | 9 CSI cases in the bench, all pass | CI |

Closed: the base (RTL, bench, layout, sign-off), the outline-and-pin DEF shared by both revisions
(flow/drsd_outline.def, `make outline-def`), the pin identity check (`make pin-identity`, seen to fail on a moved
pin), the hand-off targets (`make handoff`, `make handoff-all`), the final drop's specification, review (R3-1 to
R3-11), model, cases, RTL patch and bench patch.

Open: the final drop's whole sign-off and the release; the survivors of the final drop's mutant check that are
new (a cell-state read select and a job-scan restart), which are being given tests; the final drop's bench takes
87 s in CI against the 40 s that the sign-off command asks for, which makes its gate simulation and mutants slow.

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
| sim/ | our own simulation models of the three macros and of the clock-gate cell |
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
