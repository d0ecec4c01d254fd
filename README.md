# gingersnap-drsd

drsd is the LTE-LAA discovery reference signal detector of a handset modem. On up to four carriers it finds
the DRS occasions that float inside each DMTC window after failed listen-before-talk, confirms each cell by its
PSS, SSS and port-0 CRS, tracks 32 cells per carrier and reports each occasion with its timing and RSRP on a
64-bit valid/ready port. Configuration is APB. It is one flat ASAP7 block at 1105.92 MHz with 21 SRAM macros
(16 history banks, one DFT buffer, four cell-table register files). Two revisions share one outline and pin
set: the base, and the final drop, which adds CSI-RSRP (two CSI-RS resources per carrier, measured for every
confirmed cell and reported as types 4 and 5).

![layout](runs/layout.png)

The picture is the base's routed layout of R14, cells coloured by unit, spare groups as yellow squares, the
revision tie cells black, macros grey, the keep-out hatched and the pins marked on their edges
(`scripts/layout_picture.py`). [runs/r16_m1_layout.png](runs/r16_m1_layout.png) shows metal revision 1 of the final
drop with its 162 used spares and the wires it adds.

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst) and
the chip-level notes, with the hand-off views, supply bumps and pin reference, are in
[doc/integration.rst](doc/integration.rst). Runs are recorded in [runs/](runs/).

## Status

**Release 1.2** (metal revision 1 of the final drop) is signed off. It adds IRQ_STATUS bit 5 (CSI update
discarded), its enable and REVISION 0x11 to the final drop in metal alone, on release 1.1's final-drop database.
162 spare cells in 22 groups take the change, no cell is added, removed, resized or moved, and only M1 to M5 and
V1 to V4 change. The base is unchanged. One `make signoff SIGNOFF_ARGS=--release` in a clean clone of commit
3b2fc2c, with an empty build folder, built both revisions of 1.1 and the fix and gave (record R17, 237 minutes
alone on the machine, `make` exit 0):

- `SIGNOFF PASS drsd` (29 checks passed, record 17 of 17), every figure equal to release 1.1's.
- `SIGNOFF PASS drsd_final_m1` (30 checks passed, record 17 of 17): frozen 13 of 13 (cells added, removed,
  resized, moved 0, 267 nets rerouted, M6 to M9 and V5 to V8 unchanged), setup +85.5 ps, hold +7.4 ps, 41.2 mW,
  utilization 48.7%, static drop VDD 2.12% and VSS 2.07%, mutants 26 of 30 and 19 of 20, gate simulation 24 of 24.
- Our own checks of the base and the fix (floorplan rules with the binding, clock report, scan flush, four-state
  run, layer comparison of the fix with its start) and the pin identity check of all three layouts pass, and a
  changed start, a binding without a used spare, a moved M7 shape and a moved pin are rejected.
- The final DEFs are byte for byte those of R16's record run (commit 1d95ffd, `--record`, which wrote the fix's
  figures) and of its release run of the fix alone (commit cb0c334, SIGNOFF PASS, 30 checks).

**Release 1.1**, the previous release, is signed off: both revisions pass their record run and their release run. It adds a REVISION
register, whose metal revision comes from four metal-programmable tie pairs, and 42 spare groups (714 cells) for
metal-only fixes to both revisions, on the outline, pins and pin DEF of 1.0. One `make signoff
SIGNOFF_ARGS=--record` in a clean clone of commit 4994067, with an empty build folder, built both revisions and
gave (record R14):

- `SIGNOFF PASS drsd` (28 checks passed): setup +24.4 ps, hold +7.7 ps, 40.6 mW, 60,817 synthesized cells.
- `SIGNOFF PASS drsd_final` (29 checks passed): setup +85.2 ps, hold +8.7 ps, 41.2 mW, 65,213 synthesized cells,
  utilization 48.7%, static drop VDD 2.12% and VSS 2.07%.
- Our own checks of both layouts (floorplan, keep-out, SLVT, spare and revision-tie rules, clock report, scan
  flush, four-state run) and the pin identity check pass; `make signoff` exits 0.
- The base's release run (`signoff run signoff/drsd.toml --release`, commit 77c338f, the same layouts) gives
  `SIGNOFF PASS drsd` with its figures within 2% of the record (record 17 of 17).
- The final drop's release run (`signoff run signoff/drsd_final.toml --release`, commit 91ffbc7, the same
  layouts, 123 minutes alone on the machine) gives `SIGNOFF PASS drsd_final` (30 checks passed) with every
  figure equal to the record's (record 17 of 17).
- `make handoff-all` on a second clean clone, whose builds gave byte-identical final DEFs, wrote every hand-off
  view of both revisions, the spare inventory drsd_spares.csv included.

Release 1.2 is commit 3b2fc2c (record R17) with the layouts of commit 1d95ffd (the base's and the final drop's
are byte for byte those of 1.1; later commits add checks, records and documents, and change no layout). The previous release, 1.1, is
commit 91ffbc7 with the layouts of commit 4994067 (later commits changed only runs/, this file and the base's
sign-off time-out, `patience = 2`). Release 1.0 is commit 43e3164 (record FD2), whose layouts have no spares.

Figures come from the run named in the last column. Paths through the SRAMs rest on typical-only views and are
estimates, as are power and drop.

| Target | Required | Base | Final drop | Final drop, metal revision 1 | Source |
|---|---|---|---|---|---|
| core clock, setup | 1105.92 MHz at SS 0.63 V 100 C, 5% OCV, 27 ps | +24.4 ps worst slack | +85.2 ps worst slack | +85.5 ps | R14, R16, R17 |
| hold, both modes | >= 0 at SS, TT and FF, 8 ps | +7.7 ps worst; shift SS +20.9 ps | +8.7 ps worst; shift SS +22.7 ps | +7.4 ps worst (shift FF); shift SS +22.9 ps | R14, R16, R17 |
| APB clock | 100 MHz, asynchronous | met; crossings checked | met; crossings checked | met; crossings checked, none added | R14, R16 |
| port budgets | carriers 400 ps, result 450 ps, APB 5 ns | sdc and slack checks pass | sdc and slack checks pass | sdc and slack checks pass | R14, R16 |
| modes, scan | functional and shift, 16 chains | both timed; 16 chains of 866 to 874 flip-flops, flush passes | 16 chains of 939 to 942, flush passes | chains of 1.1; the 18 new flip-flops are on none | R14, R16 |
| outline | about 1.5:1, fixed for both revisions | 237.6 x 157.68 um (1.51), 37,465 um2 (at most 37,466) | same DEF, frozen check passes | same DEF; frozen check passes | R07, R14, R16 |
| utilization | base about 44%, final drop 47% to 49% | 45.0% | 48.7% | 48.7% | R14 (check_floorplan), R16 |
| keep-out | 30 x 30 um north-east | empty and blocked on M1 to M9 | same | same | R14 (check_floorplan), R16 |
| pins | carriers west; result, APB, irq east; same in both | 470 pins on their edges, in order | identical to the DEF in name, layer, shape, position | identical | check_floorplan, pin_identity, R16 |
| layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, supply M1, M2, M8, M9 | same | fix on M1 to M5 and V1 to V4 only | R14, R16 |
| Vt mix | SLVT at most 28% of cells | 12.2% | 12.2% | 12.2% | R14 (check_floorplan), R16 |
| static IR drop | within 3% per rail at SS (2.7% for 1.1) | VDD 2.12%, VSS 2.05% | VDD 2.12%, VSS 2.07% | VDD 2.12%, VSS 2.07% | R13, R14, R16 |
| size | about 50,000 cells (54,000 final), 21 macros | 60,817 synthesized, 71,185 placed with 714 spares; LANES = 3 | 65,213 synthesized, 76,720 placed with 714 spares | 65,730 synthesized, 76,720 placed, 162 of them used spares | R14, R16 |
| throughput | 23.04 M correlations/s | 25.46 per us | 25.46 per us | 25.46 per us | R14, R16 |
| DRC, LVS, routing | clean | pass, 0 router violations | pass, 0 router violations | pass | R14, R16 |
| power | (reported) | 40.6 mW on the workload at SS | 41.2 mW on the workload at SS | 41.2 mW | R14, R16 |
| CSI-RSRP | reports checked against the model | n/a | 10 CSI cases in the bench, all pass | the same cases and csi_late, all pass | R14, R16 |
| spare cells | about 1% of cells, for metal-only fixes | 42 groups, 714 cells, fixed and under dont_touch | same grid | 162 used in 22 groups, 468 free | R11, R14, R16 |
| revision | REVISION and CAPS tell the revisions apart | REVISION 0x00, CAPS 0x043; 8 tie cells in abutting pairs | REVISION 0x10, CAPS 0x143; same pairs | REVISION 0x11, CAPS 0x143 | R12, R14, R16 |

Closed: metal revision 1 of the final drop (RTL and bench patches, csi_irq and csi_late runs, unit test of the
APB registers and nine hand-written mutants of the new logic, all caught, cone synthesis onto the spares,
binding, routing on M2 to M5 with every other wire held, start checksum, spare rule with the binding, layer
comparison, layout picture runs/r16_m1_layout.png, hand-off views with used and free spares, `make
handoff-m1`), its whole sign-off with every design check passing (R16), one `make signoff` with the release bars passing for
both revisions (R17), review rows R5-1 to R5-4; release 1.1;
both revisions' RTL, bench, layout and whole sign-off with spares and the revision
register, both revisions' release runs, the REVISION register and its tie pairs (review R4-1), the spare cells and their inventory
(`make handoff`), the final drop's drop under the keep-out (R13: three rails there had no stack to M9), the
outline-and-pin DEF shared by both (flow/drsd_outline.def, `make outline-def`), the pin identity check
(`make pin-identity`, seen to fail on a moved pin), the hand-off views (`make handoff`, `make handoff-all`), the
final drop's specification, review (R3-1 to R3-11), model, cases, RTL patch and bench patch. The final drop's
survivors are argued on its own RTL and checked by a port comparison (`make port-compare`), which is seen to find
mutant 91 (`make port-compare-broken`).

Open:

- The final drop's bench runs take 229 s in all in the record run of R14 (218 s for metal revision 1 in R16) against the 40 s
  that the sign-off command advises, so its gate simulation needs three times the usual time-out; the base's
  needs twice (`patience = 2`) when the other revision's sign-off runs beside it. With both side by side, the
  final drop's record run took three hours.
- Mutant survivors are argued in the specification (section Verification status), not caught: 6, 12 and 28 and
  control mutant 97 of the base, and 2, 6, 12 and 30 and control mutant 98 of the final drop and of its metal
  revision 1. The bench does not
  check when a report leaves the block, only its content and order.
- The base's setup margin is lower than in 1.0 (+24.4 ps against +42.5 ps) on the report port's `rpt_ready`
  path. R14 names what we would try next.
- Review row R5-5: the 18 new flip-flops are spare DFFHQNx1 cells without scan, so the fix's new logic is not
  tested by scan, and capture patterns must mask `irq` and bit 5 of IRQ_STATUS and IRQ_ENABLE.
- The fix lowered shift-mode hold at FF to +7.4 ps (from +8.7 ps), since two spare flip-flops joined the pclk
  leaf of a configuration-crossing flip-flop (R16). It is above the +3 ps asked.

## Building and testing

The test command, which CI runs, is

    make ci

`.ci/run` on a clean clone of commit ffe7629 with an empty HOME, alone on the machine, passed in 3,314 s (55
minutes); the CI of the landing before took 3,851 s.

It runs the sign-off command's lock, design, bench, coverage and mutant checks on the RTL of both revisions and of the final drop's metal revision 1 (the
final drop's after `make eco` applies the patches of eco/ to a copy of the frozen RTL and bench), synthesis, the
floorplan from the outline-and-pin DEF, power grid, scan insertion and stitching, spare cells and placement of the base, the
equivalence proof of the placed netlist against the RTL, the early sign-off on the placed DEF, the floorplan and
scan, spare and revision-tie rules of `scripts/check_floorplan.py`, the scan flush, the four-state reset run,
the final drop's port comparison, and for metal revision 1 the unit test of its APB registers
(tests/apb_irq_tb.sv, `make m1-unit`, which fails on release 1.1's final drop) and nine hand-written mutants of
its new logic (`make m1-mutants`), each rule and script also on a broken input that it must reject.

`make signoff` rebuilds both revisions of release 1.1 from a clean checkout to GDS (routing, the ECO stage and
the GDS merge included) and then metal revision 1 of the final drop on the final drop's routed database (`make
final-m1`: start checksum, cone synthesis onto the spares, binding, connection edits, routing on M2 to M5,
splice, views and GDS). It checks that a changed start, a binding that leaves out a used spare and a moved M7
shape are rejected, runs `signoff` with signoff/drsd.toml and signoff/drsd_final_m1.toml, our own checks on
the base's and the fix's final layouts (floorplan rules, with the binding for the fix, clock report, scan
flush of the routed netlist, four-state run, and for the fix the layer comparison with its start) and the pin
identity check of the three layouts against flow/drsd_outline.def, and writes the worst paths per mode and
corner (`scripts/worst_paths.py`). `make signoff-final-drop` signs off release 1.1's final drop with its own
configuration, signoff/drsd_final.toml. `make handoff-all` writes the hand-off views of both revisions and of
the fix (`make handoff-m1`), and `make m1-picture` draws the fix's layout with its used spares and added wires.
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
