R16: record and release of 1.2, metal revision 1 of the final drop
===================================================================

Release 1.2 fixes the final drop in metal alone: IRQ_STATUS bit 5 (CSI update discarded), its enable and
REVISION 0x11, on release 1.1's final-drop database. R15 made the fix and ran its first whole sign-off; the
binding then took only buffered port nets (commit a20e01a). This record is the whole run of that layout.

Runs
----

- Record: `make signoff SIGNOFF_ARGS=--record` in a clean clone of commit 1d95ffd with an empty build folder.
  It built both revisions of 1.1 and the fix, checked that a changed start and a binding without a used spare
  are rejected, and ran the sign-off of the base and then of the fix, our own checks of both final layouts
  and the pin identity check. It took 218 minutes alone on the machine (builds 21 minutes of CPU, the base's sign-off 72 minutes and the fix's 130). `make signoff` exited 2 on the fix's record check alone, below.
- Release: `signoff run signoff/drsd_final_m1.toml --release` in a second clean clone, pulled to the commit
  that holds the fix's recorded figures (cb0c334), after `make -j 2 signoff-builds` and `make
  final-m1` at 46702ff before the pull. The final DEFs of the base, the final drop and the fix were identical
  byte for byte to the record clone's and to those of our own build folder, from which the layer comparison,
  the picture and the hand-off views below were made. It ran alone on the machine in 134 minutes.
- The base was not run with --release in 1.2. Its layout is byte-identical to that of release 1.1, whose
  release run passed (R14), and its record run here reproduced every recorded figure.

Sign-off results
----------------

Base, record run (72 minutes, alone)::

    PASS  lock, size, structure, design, bench (16 of 16, the runs 66 s in all), placement, crossings,
          coverage, equiv (6 of 6), parasitics, electrical, slack (36 of 36), corners, lvs (7 of 7), grid,
          exceptions, constrained, clocks, sdc, routing, power, macros, rtl, drc, ir (2 of 2), goals
    PASS  mutants      2 of 2 items passed, 3763 s
    PASS  gatesim      24 of 24 items passed, 4313 s
    figures: synth_cells=60817 cell_area_um2=10804 wire_length_um=4.6126e+05 power_mw=40.601
             setup_slack_ns=0.024434 hold_slack_ns=0.007731
    SIGNOFF PASS drsd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals release 1.1's record (runs/signoff.csv did not change).

Metal revision 1, record run (130 minutes, alone)::

    PASS  lock, size, structure, design, bench (12 runs, 218 s in all), coverage, parasitics, electrical
          (13 of 13), slack (36 of 36), corners, placement, crossings (6 of 6), grid, equiv (6 of 6),
          lvs (7 of 7), exceptions, constrained, clocks, sdc, power, rtl, routing, macros, ir (2 of 2), drc
    PASS  frozen       13 of 13 items passed, 770 s
    PASS  mutants      2 of 2 items passed, 7514 s
    PASS  gatesim      24 of 24 items passed, 7763 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row drsd_final_m1:record: remove the row
            note: 15 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=65730 cell_area_um2=11708 wire_length_um=5.038e+05 power_mw=41.217
             setup_slack_ns=0.085547 hold_slack_ns=0.007353
    SIGNOFF FAIL drsd_final_m1 (not signed off): 29 passed; failed: record; not applicable: antenna,
             rebuilt, levels, faults

Every check of the design passed. The record check wrote the figures and then failed on our own pending row
drsd_final_m1:record, which stood for the record run that this was, and which the check asks to remove once
nothing fails under it. The row is gone in commit cb0c334 with the recorded figures, and the release run below
is the fix's sign-off. The frozen check's figures: cells added 0, removed 0, resized 0, moved 0, nets rerouted
267. Coverage reaches 99.6% of lines (2,753 of 2,765) and 98.7% of branches (1,494 of 1,514). The mutant check
caught 26 of 30 over all modules (86.7%) and 19 of 20 in control logic, with the survivors of release 1.1 (2, 6,
12 and 30, control 98). Static drop VDD 2.12%, VSS 2.07%, utilization 48.7%.

Our own checks of the make run passed on both layouts: floorplan rules (the fix's with the binding, 162 used
spares), clock report, scan flush (16 chains, 939 to 942 flip-flops, 0 mismatches), four-state run, and pin
identity of the three layouts. The changed start and the binding without group g26 were rejected, as they
must be.

Worst slack by mode and corner (ps), from the record run's figures:

=====  ======  ======  ======  ======  ======  ======
Mode   SS set  SS hld  TT set  TT hld  FF set  FF hld
=====  ======  ======  ======  ======  ======  ======
func   +85.5   +22.9   +187.7  +18.1   +236.9  +8.7
shift  +93.4   +22.9   +313.4  +14.8   +438.8  +7.4
=====  ======  ======  ======  ======  ======  ======

The worst paths (`scripts/worst_paths.py`): func SS setup u_verifier.job_carrier[0] to u_verifier.occ_time[23]
(25 cells, 9 adder cells), func FF hold into the cell-state register file 2 (as in 1.1), shift SS setup from
presetn through the fix to u_apb_regs.apb_prdata[5] (+93.4) and to the spare flip-flop spare_g29_dff0 (+102.8),
and shift FF hold from scan_in[9] into the configuration crossing (+7.4). In release 1.1 no hold path was
below +8.7. The capturing flip-flop hangs on the pclk leaf clknet_leaf_4_pclk, to which the fix joined two
spare flip-flops (spare_g05_dff1 and spare_g19_dff1, 33 clock pins in place of 31), so the leaf arrives later
and the path loses 1.3 ps or more. It still keeps 4.4 ps over the +3 ps that the release asks.

Metal revision 1, release run (commit cb0c334)::

    PASS  mutants      2 of 2 items passed, 7916 s
    PASS  gatesim      24 of 24 items passed, 7993 s
    PASS  record       17 of 17 items passed, 0 s
    figures: synth_cells=65730 cell_area_um2=11708 wire_length_um=5.038e+05 power_mw=41.217
    SIGNOFF PASS drsd_final_m1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Spares used
-----------

The binding is that of R15 with apb_paddr[0] taken behind its input buffer: 162 of 714 spare cells in 22 of 42
groups. By master, used and free after the fix (`make handoff-m1`, drsd_spares.csv):

==========  ====  ====
Master      Used  Free
==========  ====  ====
NAND2x1     40    44
INVx1       38    46
DFFHQNx1    18    66
NOR2x1      17    67
OAI22x1     16    26
XNOR2x2     14    28
BUFx2       8     34
AOI21x1     5     37
OAI21x1     4     38
XOR2x2      2     40
AOI22x1     0     42
==========  ====  ====

By group: g04 2, g05 8, g11 7, g17 2, g19 7, g22 1, g23 7, g24 8, g25 7, g26 10, g27 9, g28 11, g29 12,
g30 11, g31 14, g32 7, g33 8, g35 4, g38 10, g39 6, g40 8, g41 3. The 84 TIELO cells of the groups stay ties.

In the 22 groups used, the fix took every NAND2 of 19 groups, every INV of 17, the one OAI22 of 16 and every
XNOR2 of 14, but left the AOI22 cells unused and most NOR2 cells. A fix of this size is bound by the spread
of these few masters, not by the number of cells. For the next tape-out we would give each group two OAI22 (or
AOI22 that synthesis may take for them), three NAND2 and three INV in place of two NOR2 and one XOR2, and put
more groups in the east strip next to the APB registers (x from 180 um). The fix used 17 of that strip's 20
groups, and reached into the centre for the other five.

Layers
------

`make m1-layers` (scripts/def_layers.py) counts each wiring element of the two DEFs on every mask it draws, a
via on its cut and both metals. Start: release 1.1's final-drop DEF (checksum of eco/m1_start.sha256). The
DEFs have no FILLS section, and the via definitions are the same 43::

    layer      start   changed  removed    added  nets touched  state
    M1        268790    269013      443      666           267  changed
    V1        266633    266856      443      666           267  changed
    M2        917536    918894     1020     2378           267  changed
    V2        328566    329310       80      824           239  changed
    M3        690498    692687      123     2312           239  changed
    V3        102595    103283        1      689           154  changed
    M4        255994    258242        4     2252           154  changed
    V4         57904     58667        1      764           131  changed
    M5        148001    149148        1     1148           131  changed
    V5         40242     40242        0        0             0  unchanged
    M6        116562    116562        0        0             0  unchanged
    V6         36373     36373        0        0             0  unchanged
    M7         87176     87176        0        0             0  unchanged
    V7         21385     21385        0        0             0  unchanged
    M8         57740     57740        0        0             0  unchanged
    V8         17928     17928        0        0             0  unchanged
    M9         18028     18028        0        0             0  unchanged
    nets whose wiring changed: 267 (267 signal, 0 special)
    PASS held layers unchanged: M6 M7 M8 M9 V5 V6 V7 V8

The 267 nets are those that the frozen check counts as rerouted. The M1 and V1 rows are the pin vias of the
rewired nets, at the spares' and loads' pins. The masks to remake are M1 to M5 and V1 to V4. The comparison
fails on a copy of the fix's DEF with one M7 shape moved (`make m1-layers-broken`).

.. image:: r16_m1_layout.png

The fix's layout (`make m1-picture`): cells by unit, drawn faint, the 162 used spares in red over the yellow
group markers, and the 2,672 wire segments that the fix adds in black. The fix stays in the east half, between
the APB registers, the cell-state register files and the status crossing.

Tests of the new logic
----------------------

The mutant check of the sign-off drew none of its 30 mutants in the new logic. Nine hand-written mutants of it
(tests/cases/m1_mutants/new_logic.json, `make m1-mutants`) were run through the bench run
`+test=overload,csi_irq`. It caught 8, and reference bit 3 stuck at 0 survived, since no case drops more than one
CSI update, so CSI_DROP never stands at a value with bits 1 to 15 set. A unit test of the APB registers
(tests/apb_irq_tb.sv, `make m1-unit`) now drives the core side directly and walks a one and a zero through all
16 bits of CSI_DROP. It catches all nine and fails on release 1.1's final drop (`make m1-unit-broken`). The
reset value of the reference is never read, and that change is reported as not caught by both
(`make m1-mutants-broken`).

Hand-off
--------

`make handoff-m1` wrote the eleven views of the fix into build/final_m1/handoff/ (each timing view in a session
of its own corner, from constraints without set_driving_cell). drsd_spares.csv lists 714 spare cells, 162
used, 468 free and 84 group ties, and the 8 revision tie cells. The views stop when a used spare drives no net
or an unlisted spare drives one, seen with a binding that leaves out group g26.

Open
----

- The base was not run with --release at 1.2 (its layout and figures are release 1.1's, whose release run
  passed in R14). Running it after the fix's release would not have ended inside this session.
- `make signoff` at 1d95ffd exited 2 on the stale pending row alone; the make run was not repeated after the row
  went. The fix's sign-off is its release run above.
- R5-5: the fix's 18 flip-flops have no scan.
- The layer comparison, the picture and the hand-off views were made from our own build, whose DEFs equal the
  record clone's byte for byte, not inside the record clone.
