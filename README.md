# gingersnap-drsd

drsd is the LTE-LAA discovery reference signal detector of a handset modem. On up to four carriers it finds
the DRS occasions that float inside each DMTC window after failed listen-before-talk, confirms each cell by its
PSS, SSS and port-0 CRS, tracks 32 cells per carrier and reports each occasion with its timing and RSRP on a
64-bit valid/ready port. Configuration is APB. It is one flat ASAP7 block at 1105.92 MHz with 21 SRAM macros
(16 history banks, one DFT buffer, four cell-table register files). Two revisions share one outline and pin
set: the base, and the final drop, which adds CSI-RSRP (two CSI-RS resources per carrier, measured for every
confirmed cell and reported as types 4 and 5).

![layout](runs/layout.png)

The picture is the base's routed layout of release 1.3 (R22), cells coloured by unit, spare groups as yellow
squares, the revision tie cells black, macros grey, the keep-out hatched and the pins marked on their edges
(`scripts/layout_picture.py`). [runs/r22_final_layout.png](runs/r22_final_layout.png) shows the final drop's.

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst) and
the chip-level notes, with the hand-off views, supply bumps and pin reference, are in
[doc/integration.rst](doc/integration.rst). Runs are recorded in [runs/](runs/).

## Status

**Release 1.3** is an all-layer revision of both revisions, in the same outline and pins, for power and for seven
RTL repairs. Synthesis turns the load enables of the register banks into clock gates, the scan chains are
stitched again by clock leaf once the tree stands, and every hold repair keeps an 8 ps margin (records R18 and
R19). The repairs (R21): the candidates of a disabled carrier end, so they can no longer hold both CRS contexts
and stop every carrier; a report's offset and timestamp count from the window's opening and the PSS's own
sample; one W_C judges every slot of a scan, so co-timed cells report in N_ID_2 order; the base's readiness test
is signed, so a candidate handed on by the flush at the window end is no longer dropped; and the core sends no
snapshot for 48 clk cycles after its reset, so a minimum core reset leaves one toggle in the status handshake.
Two more (R22): the timing anchor steps on through long windows, so an occasion more than 65,536 samples after
the opening keeps its own timestamp and offset; and the core captures no configuration for 48 clk cycles after
its reset, so at power-up nothing that the APB side held or sent before its own reset reaches the core.
The hand-off Liberty views are timed in functional mode. The final drop carries metal revision 1's change
(IRQ_STATUS and IRQ_ENABLE bit 5) in its RTL. REVISION reads 0x20 in the base and 0x30 in the final drop (new RTL
revisions, metal revision 0), CAPS 0x043 and 0x143.

`make signoff SIGNOFF_ARGS=--record` on a clean clone of commit fe40d85 (record R23) exited 0: `SIGNOFF PASS drsd`
(28 checks) and `SIGNOFF PASS drsd_final` (29 checks), our own checks of both layouts (the four-state run on the
routed netlists included) and the pin identity of both pass, with the two utilization misses listed below. R23
adds the bench's check of the skip count and changes no RTL: its layouts are those of R22 (commit f70f499) byte
for byte, and the sign-off's figures in the table below are the same in both records. The release runs (`--release`) have not been made,
so 1.3 is not released, and R22's layouts replace R21's. The commits after fe40d85 change only records and
documents.

Figures come from the run named in the last column. Paths through the SRAMs rest on typical-only views and are
estimates, as are power and drop.

| Target | Required | Base | Final drop | Release 1.2 (base, final drop) | Source |
|---|---|---|---|---|---|
| power | on the workload at SS, 10% below release 1.2: at most 36.5 mW and 37.1 mW | 33.42 mW | 34.48 mW | 40.6 mW, 41.2 mW | R22 |
| hold cells | at most half of release 1.1's: 2,265 and 2,626 | 1,725 | 2,400 | 4,530, 5,252 | R22 (`make hold-buffers`) |
| core clock, setup | 1105.92 MHz at SS 0.63 V 100 C, 5% OCV, 27 ps; release 1.3 aims at +20 ps or more | +45.4 ps | +38.9 ps | +24.4 ps, +85.5 ps | R22 |
| hold, both modes | at least +3 ps at SS, TT and FF | +7.7 ps (shift FF) | +7.9 ps (FF) | +7.7 ps, +7.4 ps | R22 |
| static IR drop | at most 2.7% per rail at SS | VDD 2.11%, VSS 1.96% | VDD 2.11%, VSS 1.96% | 2.12/2.05%, 2.12/2.07% | R22 |
| utilization | base about 44%, final drop 47% to 49% | 41.0%, missed | 44.6%, missed | 45.0%, 48.7% | R22 (check_floorplan) |
| Vt mix | SLVT at most 28% of cells | 10.2% | 12.8% | 12.2%, 12.2% | R22 (check_floorplan) |
| outline, keep-out, pins | identical to flow/drsd_outline.def | pin identity passes | frozen 4 of 4, pin identity passes | same | R22 |
| layers | signals on M1 to M7 | M2 to M7 | M2 to M7 | same | check_floorplan |
| scan | 16 chains, flush | 16 of 878 to 880, flush passes | 16 of 949 to 954, flush passes | same | R22 |
| throughput | 23.04 M correlations/s | 25.42 per us | 25.42 per us | 25.46 per us | R22 |
| DRC, LVS, routing, equivalence | clean | pass | pass | pass | R22 |
| coverage, mutants | the limits' bars | 99.5% lines, 98.8% branches, 27 of 30, 18 of 20 | 99.6% lines, 98.7% branches, 26 of 30, 18 of 20 | 27/30 and 19/20, 26/30 and 19/20 | R22 |
| four-state reset run | no control output unknown after reset | RTL, synthesized and routed netlists pass | RTL, synthesized and routed netlists pass | RTL passes | R22 |
| size | about 50,000 cells (54,000 final drop), 21 macros | 51,072 synthesized, 57,638 placed | 54,999 synthesized, 63,159 placed | 60,817, 65,730 | R22 |
| revision | REVISION and CAPS by the interface's rules | 0x20, 0x043 | 0x30, 0x143 | 0x00 and 0x043, 0x11 and 0x143 | bench apb run |

Closed: the skip count's value, which the bench now checks in the workload and long_window runs of both
revisions: CORR_COUNT / 3 + SKIP_COUNT, the positions correlated and skipped, must lie in the range that the
schedule allows at the end of the case (tests/cases/*/positions.hex), so a skip count of skip_to + skip_from in the
pass scheduler fails both runs (`make skip-mutants`); the two RTL repairs of R22, timestamps in windows longer than 65,536 samples (bench run long_window) and
the configuration crossing at both minimum resets from the power-up state (`make power-up`, and the four-state
run on the synthesized and routed netlists), each test failing on the RTL of 34f7642; the interface's rows of
IRQ_STATUS and IRQ_ENABLE bit 5, which name every revision that has it; the five RTL repairs and the functional
hand-off views of R21, each repair with a test that fails on the RTL before it (carrier_off, opening, flush,
pairs, the snapshot rate of reset_min and `make status-crossing-unit`); the documents' port and plan statements on the timer advance, the PSS scaling, win_num,
the cell word pair, samples after a core reset, STATUS bit 13 and the shift-mode clocks; the base's utilization
held to its own target by `scripts/check_floorplan.py` and listed as missed; release 1.2 (below); the power work
of R18 to R20.

Open:

- The `--release` runs of both revisions.
- Utilization: base 41.0% against about 44%, final drop 44.6% against 47% to 49% (signoff/pending). The clock
  gates replace about 6,000 enable multiplexers in a frozen outline, and the design is not padded. The floorplan
  check prints both as FAIL under their pending rows.
- The routed ECO does not weigh setup slack before it places a hold delay cell. In R21 that took the base's
  setup margin to +7.0 ps; in R22 no such path is among the worst (+45.4 ps), but nothing prevents it.
- Control mutant 91 (`!scan_restart` stuck at 1 in the verifier's scan) survives in both revisions although
  `make port-compare-broken` shows it at the ports. It needs a test. The other survivors are argued in the
  specification (section Verification status), not caught.
- Hold repair still gives more than its margin on most endpoints with hold cells (R20).
- The bench runs take 71 s in the base and 141 s in the final drop (R23; R22: 78 s and 165 s) against the 40 s
  that the sign-off command advises, so gate simulation needs two and three times the usual time-out.
- Test weaknesses: long_window covers one window on carrier 0 up to 68,035 samples, not the final drop's CSI
  reports in such a window; the power-up run never loads an opening on the old RTL, so its window and win_num
  checks were not seen to fail; its random start states depend on the simulator's two-state draw. The skip
  counted when a window starts before the array is done with the last one (the unfinished positions up to the
  old window's end) is not checked by value: no case restarts a window while the array lags, and the cases that
  don't overrun only require SKIP_COUNT to stay 0.

**Release 1.2**, the previous release, is commit 3b2fc2c (record R17, `make signoff SIGNOFF_ARGS=--release` on a
clean clone: SIGNOFF PASS drsd, 29 checks, and SIGNOFF PASS drsd_final_m1, 30 checks, with the layouts of commit
1d95ffd). It is metal revision 1 of the final drop: IRQ_STATUS bit 5 (CSI update discarded), its enable and
REVISION 0x11, made in metal alone on release 1.1's final-drop database with 162 spare cells, and the base of
release 1.1. `make release-1.2` rebuilds its three layouts. Release 1.1 is commit 91ffbc7 (record R14) and
release 1.0 commit 43e3164 (record FD2).

## Building and testing

The test command, which CI runs, is

    make ci

`.ci/run` on a clean clone of commit fe40d85 with an empty HOME passed in 2,962 s beside the record run R23; the
commits after it change only records and documents. On 511f7e1 it passed in 1,952 s (33 minutes) alone on the
machine, and on f70f499, beside the record run R22, in 3,115 s.

It runs the sign-off command's lock, design, bench, coverage and mutant checks on the RTL of both revisions (the
final drop's after `make eco` applies the patches of eco/ to a copy of the base RTL and bench: the final drop's
CSI-RSRP and metal revision 1's change), synthesis, the floorplan from the outline-and-pin DEF, power grid, scan
insertion and stitching, spare cells and placement of the base, the equivalence proof of the placed netlist
against the RTL, the early sign-off on the placed DEF, the floorplan and scan, spare and revision-tie rules of
`scripts/check_floorplan.py` (listed misses print FAIL under their signoff/pending row and do not stop CI), the
scan flush, the four-state reset run on the RTL and its broken cases (one on a synthesized netlist without the
status crossing's quiet time), the final drop's port comparison, the unit test of the APB registers' bit 5
(tests/apb_irq_tb.sv, `make m1-unit`, which must fail on the final drop without metal revision 1's patches) and
eight hand-written mutants of that logic (`make m1-mutants`), the unit test of the status crossing's reset
(tests/status_crossing_tb.sv, `make status-crossing-unit`), the power-up run of both revisions' RTL from unknown,
forced and random start states (tests/power_up_tb.sv, `make power-up`), the bench on a copy of the pass
scheduler whose skip count adds instead of subtracts, which the workload and long_window runs of both revisions
must fail (`make skip-mutants`), each rule and script also on a broken input that it must reject.

`make signoff` rebuilds both revisions from a clean checkout to GDS (routing, the ECO stage and the GDS merge
included), runs `signoff` with signoff/drsd.toml and signoff/drsd_final.toml, our own checks on both final
layouts (floorplan rules, clock report, scan flush of the routed netlist along the chains of the second stitch,
four-state run on the RTL and on the routed netlist) and the pin identity check of both layouts against
flow/drsd_outline.def, and writes the worst
paths per mode and corner (`scripts/worst_paths.py`). `make handoff-all` writes the hand-off views of both
revisions. `make hold-buffers` sorts the hold cells of a finished layout by class and cause, with the sign-off's
hold slack on their endpoints. The scripts of metal revision 1 (`flow/m1_*.tcl`, `scripts/m1_cone.py` and the
targets `m1-start`, `m1-cone`, `m1-route`, `final-m1`, `m1-layers`, `m1-picture`, `own-checks-m1`,
`handoff-m1`) stay for a later metal fix. They run at commit 3b2fc2c, whose `make release-1.2` builds their start
(release 1.1's final drop, which their start check demands); at later commits the patches of eco/ describe
release 1.3's final drop. `m1-unit` and `m1-mutants` test the bit-5 logic of release 1.3's final drop.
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
| rtl/ | the base RTL, SystemVerilog, one module per file; `pss_rom.sv`, `twiddle_rom.sv` and `sss_index_rom.sv` are generated by `model/gen_tables.py` |
| eco/ | the final drop's patch sets (RTL and bench: CSI-RSRP and metal revision 1's change), its file list and its bench runs |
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
