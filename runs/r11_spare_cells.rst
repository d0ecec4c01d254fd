R11: spare cells in both revisions
==================================

Both signed-off layouts had no spare logic, so any fix after tape-out would have needed new base layers. We
added 42 spare groups to both revisions, as planned in *drsd specification and plan*, section Spare cells. Each
group holds two flip-flops and thirteen gates, with two tie cells. The flow now places FIRM and ties the four
revision tie pairs of the registers, which the current RTL does not contain yet.

What was inserted
-----------------

flow/spares.tcl is sourced from flow/place.tcl after global placement and scan stitching. It reads the group mix
and the 42 corners from flow/spare_plan.txt and serves both revisions unchanged:

- 714 cells per revision: 630 gates and flip-flops (1.03% of the base's 61,026 synthesized cells, 0.96% of the
  final drop's 65,533) and 84 TIELOx1, one per row of a group. That is 85.1 um2.
- Every group was legalised within 2.14 um of its planned corner in both revisions, and placed FIRM.
- Gates, tie cells and tie nets are set dont_touch at insertion. The 84 flip-flops are set dont_touch in
  flow/cts.tcl after `clock_tree_synthesis`, and the tree was built with them present. In the base's final
  database all 714 cells are FIRM and under dont_touch, and all 84 tie nets are under dont_touch.
- The scan chains of both revisions are byte-identical to those of the layouts before, because the spares come
  after stitching.
- The placed DEF was the same in two runs at four threads (sha256 afa04746...). The final DEFs of the official
  builds equal those of a first trial build of each revision.

The layout tool warns about the tie nets that it must leave alone, as it should:

    [WARNING RSZ-9918] 84 constant output(s), such as spare_g00_tie0/L, hold too many pins or too much wire
    and were left so. ...
    cts: 84 spare flip-flops under dont_touch

The revision tie pairs were tried on a scratch copy of the RTL with four pairs in `apb_regs` (not committed). With
all eight cells present, each pair stood abutting in one row at its bit's load and passed the floorplan rule::

    spares: u_apb_regs.u_metal_bit0.u_high and u_apb_regs.u_metal_bit0.u_low at (212.652, 110.160), 1 loads
    PASS revision_ties: 8 of 8 revision tie cells, each pair abutting in one row and fixed

Without a keep attribute on the instances, synthesis removed the tie cell of each pair whose output is open. The
placement then stopped as it must::

    Error: place.tcl, 63 spares: 4 of the 8 revision tie cells found: u_apb_regs.u_metal_bit0.u_high ...

The RTL must therefore keep both cells of every pair (a dont_touch attribute on the instance). With the current
RTL the placement prints "spares: no revision tie pairs found".

Checks
------

`scripts/check_floorplan.py` has two new rules. The spares rule holds each planned spare to its master, a fixed
place within 5 um of its planned one, no overlap with the keep-out or a channel mouth, and inputs tied to its own
group's tie cell alone with open outputs. That keeps it out of the chains and off the clocks. The revision_ties
rule accepts none or all eight tie cells, with each pair abutting in one row. Utilization counts the spares.
`make check-floorplan-broken` shows each new rule failing on a placement with spare_g17_xor deleted, with
spare_g03_nand0 moved 20 um, and with one tie cell renamed into a revision tie cell::

    FAIL spares: ...; spare_g17_xor missing
    FAIL spares: ... moved at most 21.98 um (limit 5.0 um); spare_g03_nand0 21.98 um from its planned place
    FAIL revision_ties: 1 of 8 revision tie cells; a part of the pairs is present, where none or all must be

The layouts before R11 fail the spares rule too, since every spare is missing from them. `make own-checks` passed
on both new layouts (floorplan rules, clock report, scan flush of the routed netlist, four-state run). The scan
flush is unchanged at 28,864 and 31,136 bits. The clock report times the registers of each clock (12,897 and
13,742 `clk` sinks), which the unclocked spare flip-flops are not. The equivalence proof of the base's placed netlist against the RTL
passed with the spares in it (`make equivalence`, on the trial build). `make handoff` for each revision, as
`make handoff-all` runs it, wrote drsd_spares.csv: 714 spare cells each, and no revision tie cells.

Results
-------

Before is the layout of commit e61031d, rebuilt in our build folder. Its figures equal those of FD2. After is
commit eb54f91. Both were built with `make BUILD=build/flow gds` and `make final-drop`, and timed with
``signoff run signoff/drsd.toml --only timing,ir,power`` and the final drop's configuration. Slack is sign-off's,
and paths through the SRAMs rest on typical-only views and are estimates.

=================================  ============  ============  ============  ============
Figure                             Base before   Base after    Final before  Final after
=================================  ============  ============  ============  ============
standard cells                     70,840        71,209        76,635        76,917
standard-cell area                 10,796 um2    10,837 um2    11,660 um2    11,673 um2
utilization (own definition)       44.9%         45.1%         48.5%         48.6%
SLVT share                         11.2%         12.0%         11.8%         11.4%
setup func SS                      +42.5 ps      +54.6 ps      +73.7 ps      +33.7 ps
setup shift SS                     +143.3 ps     +139.6 ps     +102.9 ps     +129.5 ps
hold func SS                       +32.1 ps      +24.5 ps      +27.8 ps      +35.8 ps
hold func TT                       +18.6 ps      +16.1 ps      +19.3 ps      +20.7 ps
hold func FF                       +6.4 ps       +7.5 ps       +8.0 ps       +7.1 ps
hold shift SS                      +20.4 ps      +4.1 ps       +26.0 ps      +20.7 ps
hold shift TT                      +12.7 ps      +2.4 ps       +15.5 ps      +11.7 ps
hold shift FF                      +6.4 ps       +4.7 ps       +8.0 ps       +7.1 ps
static drop VDD / VSS              2.13 / 2.12%  2.13 / 2.12%  2.12 / 2.05%  2.12 / 2.04%
power (workload, SS)               40.74 mW      40.69 mW      41.37 mW      41.27 mW
ECO delay cells, shift + func      48 + 1        136 + 0       236 + 0       239 + 1
=================================  ============  ============  ============  ============

The ECO stage's own report after its last round (flow extraction, the worse of the two clocks):

================  ============  ============  ============  ============
ECO stage         Base before   Base after    Final before  Final after
================  ============  ============  ============  ============
shift setup       +135.5 ps     +136.3 ps     +97.2 ps      +120.8 ps
shift hold SS     +10.7 ps      +7.0 ps       +21.4 ps      +13.4 ps
shift hold FF     +4.1 ps       +4.1 ps       +5.4 ps       +4.3 ps
func setup        +43.1 ps      +49.8 ps      +59.6 ps      +31.2 ps
func hold SS      +28.7 ps      +30.9 ps      +25.8 ps      +29.0 ps
func hold FF      +8.9 ps       +8.3 ps       +7.0 ps       +6.7 ps
================  ============  ============  ============  ============

The router left 0 violations in each ECO stage of both revisions. Every target holds: setup and hold are positive in both modes at every corner, the drop is under 2.7% on each
rail, SLVT stays under 28% and the final drop's utilization is 48.6%. The spares change the placement only
through legalisation around their FIRM cells, but repair then takes other choices, so single paths move by tens
of picoseconds in both directions.

Base shift hold at TT, +2.4 ps
------------------------------

The worst hold of the base fell below 3 ps on the path into the first flip-flop of chain 5::

    Startpoint: scan_in[5] (input port clocked by clk)
    Endpoint: u_apb_regs.apb_prdata[14]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by pclk)
       0.2202 v input4532/Y (BUFx2_ASAP7_75t_SL)
       0.2522 v load_slew4958/Y (BUFx3_ASAP7_75t_SL)
       0.2595 v u_apb_regs.apb_prdata[14]$_DFFE_PP_/SI (SDFHx2_ASAP7_75t_L)
       0.0024   slack (MET)

The flip-flop sits at the east edge (234.4, 113.4), 170 um from its port on the south edge. Before R11 the same net
was cut by two inverters that setup repair had put in for the port's functional budget (rebuffer5654 and
rebuffer5655), and the path had +33.8 ps of hold at TT. After R11 one slew buffer serves it, setup has +253 ps
in func mode, and no repair adds delay. The ECO stage then leaves it alone, because it reads +7.0 ps at SS above
its 4 ps margin and times only SS and FF, while sign-off reads +4.1 ps at SS and +2.4 ps at TT. The path meets, so
nothing was changed. A margin at the typical corner, or a wider margin on port-to-scan-input paths in the ECO
stage, would restore the few picoseconds.

Final drop setup, +33.7 ps
--------------------------

The worst setup path of the final drop is now `rpt_ready` into `u_report_port.fill[4]` (+95.5 ps before). Its
input buffer is an HB2xp67 delay cell where it was an HB1xp67. Hold repair of the port chose the larger cell, and
the capture register is clocked 39 ps before the reference register of the port budget. Spare group g39 stands in
the report port's rows at the east edge, between the buffer and the register. The DFT path that was worst before
has +76.4 ps.

With the revision register and a 6 ps ECO margin
------------------------------------------------

The figures above were taken before the RTL gained the REVISION register, so the revision tie pairs were absent.
With that RTL merged (commit 289f7f5) both revisions were rebuilt to GDS, and the eight tie cells stand in
abutting pairs beside their loads (rule revision_ties passes). A timing-only sign-off of those layouts with the
ECO stage's old 4 ps hold margin read +4.4 ps (base) and +2.7 ps (final drop) in shift mode at FF, at the status
crossing's snapshot registers (`snap_cell_word[32]`, `snap_corr_count[8]`). The ECO stage had left those
endpoints at exactly +4.0 ps by its own extraction, and sign-off's extraction read 1.3 ps less. That is the
cause of the drop below 3 ps, so the margin in flow/eco.tcl was raised to 6 ps. In the final drop that added 12 delay cells in shift
mode (239 against 227), and setup in func mode stayed as it was (+21.3 ps). Timing-only sign-off of the rebuilt layouts (commit 289f7f5, `signoff run
--only timing`):

=================================  ==========================  ===========================
Figure                             Base                        Final drop
=================================  ==========================  ===========================
standard cells                     71,656                      76,894
utilization (own definition)       45.1%                       48.7%
SLVT share                         11.6%                       11.8%
setup func SS                      +25.5 ps                    +21.3 ps
setup shift SS                     +138.2 ps                   +121.1 ps
hold func SS / TT / FF             +29.7 / +19.5 / +8.0 ps     +22.2 / +16.8 / +10.0 ps
hold shift SS / TT / FF            +24.3 / +15.2 / +8.0 ps     +22.2 / +15.1 / +7.3 ps
ECO delay cells, shift + func      210 + 0                     239 + 0
=================================  ==========================  ===========================

Setup fell from the figures above because synthesis of the changed RTL took other choices (the base's
synthesis estimate moved from 3 ps to spare to 3 ps short), and repair follows. The worst paths and what would
be tried next for margin are in the whole-run record, *R12: whole sign-off of both revisions with spares and
the revision register, release 1.1*.

Pictures
--------

.. image:: r11_base_spares.png

.. image:: r11_final_spares.png

The routed layouts of both revisions, written by `scripts/layout_picture.py` from each final DEF with the unit
map of `scripts/unit_size.py --instance-map`. Spare groups are yellow squares, and the legend now names the final
drop's CSI contexts as the specification does.

Not run
-------

- The whole sign-off of either revision with spares. Only the timing, IR and power groups ran, so lock, function,
  logic (equivalence, structure, crossings), layout (placement, routing, DRC, LVS) and project checks were not
  run on these layouts. The release of FD2 covers the layouts before R11 alone.
- Before commit 289f7f5, the revision tie pairs in a real build. They were tried on a scratch RTL through
  placement only, and are in both layouts from that commit on.
- The equivalence proof of either routed netlist (the whole run of R12 has the sign-off's own proof).
- No metal-only fix was tried on a spare.
