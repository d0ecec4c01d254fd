drsd integration notes
======================

drsd is one flat hard block of 237.6 x 157.68 um (37,465 um2) with a 30 x 30 um keep-out at its north-east
corner. The core fills the die. The outline and every signal pin are the same for both revisions, the base and
the final drop, and both layouts read them from one outline-and-pin DEF. The block needs two clocks, two resets,
supply bumps of both rails on the chip's 50 um grid and software that programs each carrier's DMTC window. The
ports and registers are defined in *drsd interface*.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - What to provide
   * - `clk`
     - 1105.92 MHz (904.22 ps), 100 MHz in shift mode
   * - `pclk`
     - 100 MHz (10 ns), asynchronous to `clk` in functional mode. In shift mode `clk` and `pclk` come from one
       tester clock at 100 MHz, in phase at the pins within 3 ns.
   * - `rst_n`
     - active low, asynchronous, at least 8 `clk` cycles low
   * - `presetn`
     - active low, asynchronous, at least 4 `pclk` cycles low
   * - `test_mode`, `scan_en`
     - 0 in functional mode, 1 in shift mode

Both resets are synchronized inside the block, assertion and release alike, and each may be applied alone. At
power-up both are asserted together, and `presetn` must fall no later than `rst_n` rises. In shift mode `test_mode` bypasses the reset synchronizers and forces the block's clock gates on. Setup
uncertainty is 27 ps and hold uncertainty 8 ps on every clock.

Port timing
-----------

The budgets count from the mean clock arrival at the block's port registers. The chip's clock tree is expected
to balance that arrival with the registers on the other side of each interface. Each budget is the share of the
cycle that the chip side may use before an input pin or after an output pin. The minimum external delay is 0.
Each port is characterized with BUFx2_ASAP7_75t_L as driver and a 10 fF load.

.. list-table::
   :header-rows: 1
   :widths: 35 10 10 20 25

   * - Ports
     - Edge
     - Clock
     - Input budget
     - Output budget
   * - `rx0_valid` .. `rx3_data`, `rx_time`
     - west
     - clk
     - 400 ps
     -
   * - `rpt_ready`
     - east
     - clk
     - 450 ps
     -
   * - `rpt_valid`, `rpt_data`
     - east
     - clk
     -
     - 450 ps
   * - APB inputs
     - east
     - pclk
     - 5 ns
     -
   * - `apb_prdata`, `apb_pready`, `apb_pslverr`, `irq`
     - east
     - pclk
     -
     - 5 ns
   * - `scan_en`, `scan_in`, `scan_out`, `test_mode`
     - south
     - shift mode
     - 2.5 ns
     - 2.5 ns

`rst_n` and `presetn` are asynchronous and have no budget. `rpt_ready` is the one input that feeds logic
before a flip-flop (the output register's load enable and the FIFO read), so its 450 ps must hold.

Clock arrival at the port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock reaches the port registers with the insertion delays below, counted from the clock pin to the
registers' clock pins as the mean of early and late arrival (scripts/clock_report.tcl, `make clock-report`).
The port budgets count from the mean of each group. The figures come from the base's own checks after R09, on
R09's clock tree. Those checks rebuilt the routed layout with the ECO stage first (49 hold delay cells on data
nets, *R09: whole sign-off of the base on the new outline, and the ECO stage*), so the report was taken on that
layout. The same checks repeated in *FD2: whole sign-off of both revisions, and release 1.0* gave the same
figures. The final drop's report from FD2 is the second table below. Its mean arrivals lie within 7.1 ps of the
base's, so the chip can time both revisions with one set of port latencies and a margin of that size.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 9 10 10 10 10

   * - Port registers
     - Clock
     - Corner
     - Count
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Skew (ps)
   * - carrier inputs, `rx_time`, `rpt_ready`
     - clk
     - SS
     - 358
     - 290.5
     - 294.9
     - 299.1
     - 8.6
   * - `rpt_valid`, `rpt_data`
     - clk
     - SS
     - 65
     - 294.9
     - 296.8
     - 299.1
     - 4.2
   * - APB inputs
     - pclk
     - SS
     - 393
     - 311.5
     - 313.3
     - 314.9
     - 3.4
   * - APB outputs, `irq`
     - pclk
     - SS
     - 35
     - 312.4
     - 313.2
     - 314.7
     - 2.3
   * - carrier inputs, `rx_time`, `rpt_ready`
     - clk
     - FF
     - 358
     - 172.5
     - 177.9
     - 182.2
     - 9.8
   * - `rpt_valid`, `rpt_data`
     - clk
     - FF
     - 65
     - 179.0
     - 179.9
     - 182.2
     - 3.2
   * - APB inputs
     - pclk
     - FF
     - 393
     - 180.8
     - 183.1
     - 184.5
     - 3.7
   * - APB outputs, `irq`
     - pclk
     - FF
     - 35
     - 181.9
     - 183.6
     - 184.4
     - 2.5

For comparison, the whole `clk` tree (12,897 registers) spans 290.0 to 331.7 ps at SS (mean 296.8 ps) and
172.5 to 197.7 ps at FF, and the whole `pclk` tree (1,040 registers) 311.2 to 315.0 ps at SS and 180.8 to
184.5 ps at FF. Each port group spans less than 10 ps, so the chip can balance each interface against one
insertion delay per clock and corner.

The final drop's port registers at the slow corner are below (FD2). Its carrier inputs span 11.0 ps, the other
groups less than 3 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 10 10 10 10

   * - Port registers
     - Clock
     - Count
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Skew (ps)
   * - carrier inputs, `rx_time`, `rpt_ready`
     - clk
     - 358
     - 283.6
     - 290.1
     - 294.6
     - 11.0
   * - `rpt_valid`, `rpt_data`
     - clk
     - 65
     - 288.8
     - 289.7
     - 290.8
     - 2.0
   * - APB inputs
     - pclk
     - 522
     - 317.5
     - 318.7
     - 320.2
     - 2.7
   * - APB outputs, `irq`
     - pclk
     - 35
     - 317.5
     - 318.2
     - 319.1
     - 1.6

Outline and pins
----------------

The die and the core are the rectangle from (0, 0) to (237.6, 157.68) um. The height is a whole number of
rows (2.16 um) and the width of 0.432 um, where the sites and the M4 and M5 pin tracks line up. The outline was
derived in *R07: outline check with the final drop's RTL*, and the derivation stands in *drsd specification and
plan*, section Outline.

The outline-and-pin DEF, flow/drsd_outline.def, is the pin reference for the chip. It holds the die, the rows,
the routing tracks, the places of the 21 macros and all 470 signal pins with their layers and positions. It is generated by
scripts/outline_def.py from the derived floorplan (`make outline-def`), and the floorplan of each revision reads
it and places no pin of its own. `make pin-identity` (scripts/pin_identity.py) compares every pin of both routed
layouts with it by name, layer and position, and fails on a layout with one pin moved by a track.

Signal pins sit on three edges. The spans below are the centres of the first and last pin in that DEF:

.. list-table::
   :header-rows: 1
   :widths: 12 10 20 58

   * - Edge
     - Layer
     - Span (um)
     - Ports, in order
   * - west
     - M4
     - y 43.020 to 114.684
     - carrier 0, carrier 1, `rx_time`, `clk`, `rst_n`, carrier 2, carrier 3, from south to north (286 pins)
   * - east
     - M4
     - y 57.180 to 126.684
     - result port, APB, `pclk`, `presetn`, `irq`, from south to north (150 pins)
   * - south
     - M5
     - x 170.988 to 202.524
     - `scan_en`, `test_mode`, `scan_in`, `scan_out`, from west to east (34 pins)

Each carrier's group is its valid bit and then its data. The result port is `rpt_valid`, `rpt_data` and
`rpt_ready`. Within a bus the bits run in index order. Every port that switches has a buffer of its own beside
its pin.

- The 30 x 30 um keep-out square at the north-east corner, from (207.6, 127.68) um to the corner, holds no cell,
  wire or via of the block on any layer. It is left for the chip's process and temperature monitor.
- The block's signals use M2 to M7 (M1 only inside cells), and its clocks M4 to M7.
- The block's supply pins (VDD, VSS) are its M9 straps, 1.2 um wide at a pitch of 5.4 um (44 VDD and 45 VSS
  straps), to be joined by the chip's bumps (section Supply bumps and IR drop). The VSS strap at x = 206.2 um
  runs on past the keep-out to the north edge, 0.96 um wide there; the straps under the keep-out end 0.15 um
  short of its south edge. The pin definitions also hold the ends of
  the M1 and M2 rails and of the M8 straps where they meet the block edge.

Supply bumps and IR drop
------------------------

The block is fed from the chip's bumps straight onto its M9 straps, and it has no supply pins elsewhere. The
package fixes the bumps, and the chip must place them as follows over the block:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - VDD
     - VSS
   * - Bump centres (um, block origin)
     - x = 25 + 50 i, y = 25 + 50 j
     - x = 50 i, y = 50 j
   * - Bumps over the die
     - 15: x = 25 to 225, y = 25 to 125
     - 20: x = 0 to 200, y = 0 to 150
   * - Pitch
     - 50 um
     - 50 um
   * - Pad, feed layer
     - 16 um, M9
     - 16 um, M9

Each pad feeds every M9 strap of its own net that lies under it, along the pad's centre line. The VSS bumps on
the west edge (x = 0) and the south edge (y = 0) stand half on the block, and they feed the block 1 um inside
the edge. The VSS bump at (200, 150) um stands west of the keep-out, whose edge its pad overlaps by 0.4 um, and
it feeds the strap that runs on past the keep-out. The feed points are listed in signoff/drsd.toml under
[power], and the block's IR check feeds the grid at exactly those points.

VSS stands half a pitch off VDD in both directions, so the two rails' bumps interleave on the chip's 50 um grid
and each rail keeps its full 50 um pitch. On that grid no point is more than about 35 um (25 x sqrt 2) from a
bump of each rail. Counting only the bumps over the die, the farthest points of the block are about 41 um from a
VDD bump (the north-west corner) and 45 um from a VSS bump (the east edge), and the IR figures below include that.

The block's static IR drop budget is 3% of each rail at SS, 0.63 V, 100 C, measured from the bump to every cell
and macro pin. In a hierarchy the specification's limit is shared between the levels, so the chip must keep
the drop of its own package, bumps and grid to what the block leaves. The base measured 2.13% (13.4 mV) on VDD
and 2.12% (13.3 mV) on VSS in *R08: VSS drop in the east cluster*, run 5, so the chip has 0.87 points on VDD and
0.88 points on VSS. The whole sign-off run R09 measured the same, 2.13% on VDD and 2.12% on VSS, both worst at
the register files in the south-east corner. The final drop measured 2.12% (13.4 mV) on VDD and 2.05% (12.9 mV)
on VSS in *FD2: whole sign-off of both revisions, and release 1.0*, so its added logic did not raise the drop,
and the chip has at least 0.87 points on each rail with either revision.

Scan
----

The block has 16 scan chains. Chain i runs from `scan_in[i]` to `scan_out[i]`. In release 1.3 the base's
chains hold 13,916 flip-flops, 869 or 870 a chain, and the final drop's 15,068, 941 or 942 a chain. In shift mode both clocks run at 100 MHz with `scan_en` = 1 and `test_mode` = 1.

- Each chain keeps to one clock per segment. Where it passes between `clk` and `pclk` a lockup latch, clocked
  by the launching flip-flop's clock, holds the bit through the high phase. The block has two such latches.
- The scan flip-flops have only an inverted output, so every flip-flop of a chain inverts the shifted bit.
- The chain order (chain, position, instance, kind and clock) is written by the clock-tree stage, which
  stitches the chains again by clock leaf, to cts/scan_chains.txt in each revision's build folder (release 1.2
  and earlier: place/scan_chains.txt). `make handoff` does not copy it.
- A scan flush through every chain passes in a four-state gate simulation of the base's routed netlist (own
  checks after R09, 28,864 bits compared at each of two `pclk` offsets), and in the final drop's (own checks
  of FD2, 31,136 bits at each offset).

Hand-off views
--------------

`make handoff` builds one revision through routing, the ECO stage and the GDS if needed, and then writes the
views into BUILD/handoff/. `make handoff-all` does this for both: the base into build/flow/handoff/ and the final
drop, from the patched sources that `make eco` writes, into build/final_drop/handoff/, and then metal revision 1
of the final drop (`make handoff-m1`) into build/final_m1/handoff/. The constraints of each mode are written in a
session of their own, and each timing view in a session of its own corner. None of the views is committed.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Content
   * - drsd.gds
     - layout of the block. The three SRAM types have no layout in the kit and are empty cells, to be filled
       by the chip's macro layouts.
   * - drsd.odb, drsd.def
     - routed database and DEF
   * - drsd.lef
     - abstract with pins, keep-out and obstructions over the occupied layers
   * - drsd.v
     - routed Verilog netlist
   * - drsd.spef
     - extracted parasitics, with the kit's extraction rules
   * - drsd_func.sdc, drsd_shift.sdc
     - the constraints of each mode as the flow times the block, with the clocks propagated. In func
       `scan_en` and `test_mode` are held at 0 by case analysis, and in shift at 1.
   * - drsd_slow.lib, drsd_fast.lib
     - timing views at the slow and fast corners, in functional mode (`scan_en` and `test_mode` held at 0), so
       they carry no scan path and no path through the reset synchronizers' bypass. The SRAM views are typical
       only, so the SRAM paths in both are estimates.
   * - drsd_views.sdc
     - the constraints the timing views were made from, the block's constraints without `set_driving_cell`, so
       that the chip's own drivers don't count twice
   * - drsd_spares.csv
     - every spare cell and revision tie cell of the revision, from its final database: name, kind, state,
       cell, lower-left corner in um, orientation, and the nets on its inputs and outputs. The state is `free`
       for a spare whose inputs are tied low within its group and whose outputs are open, `tie` for a group's
       tie cells and the revision tie cells, and `used` for a spare that a metal revision's binding names
       (metal revision 1: build/final_m1/eco/binding.csv). The views stop if a used spare drives no net or a
       spare that the binding does not name drives one. Releases 1.1 and 1.2 list 714 spares in 42 groups (630
       gates and flip-flops and 84 group ties). The next all-layer revision plans 768 in 48 groups (672 gates and
       flip-flops and 96 group ties), each group with 2 DFFHQNx1, XNOR2x2, 3 NAND2x1, 3 INVx1, 2 OAI22x1,
       AOI21x1, OAI21x1 and BUFx2, and no NOR2, XOR2 or AOI22 cells. The mix and the places are given in *drsd
       specification and plan*, section Spare cells.

`make handoff` ends with a list of the views and fails if one is missing or empty. The routed database, DEF,
netlist, constraints, SPEF and GDS of each revision are also in its final/ folder.

Both revisions are signed off in *FD2: whole sign-off of both revisions, and release 1.0*, and `make
handoff-all` wrote every view of both from those layouts. In the fast view the clock-to-output of `rpt_valid`
is 231 to 341 ps, against 400 to 639 ps in the slow one, so the fast view does not carry the slow delays.

Software bring-up
-----------------

After power-up, with both resets released:

1. Wait until STATUS shows core configured (bit 12) = 1 and transfer pending (bit 13) = 0. The defaults have
   then reached the core.
2. Read ID (0x44525344) and CAPS (the lane count).
3. Write PSS_THRESHOLD, SSS_THRESHOLD and CRS_THRESHOLD, whose reset values are placeholders (recommended
   values are in *drsd specification and plan*, section Thresholds), and JITTER where 3 samples do not fit.
4. Write DMTC_PERIOD_C and DMTC_DURATION_C of each carrier in use.
5. Write DMTC_OPEN_C of each carrier in use with the `rx_time` of a coming window opening on that carrier's DMTC
   grid, less than 2^23 Ts (273 ms) ahead. If one DMTC_OPEN_C is written twice before the transfer, the last
   value is loaded.
6. Write IRQ_ENABLE.
7. Write CTRL with the enable bits of the carriers in use.
8. Check that STATUS shows each of these carriers armed.

After a core reset (`rst_n` alone) the block keeps its programmed registers and resends them to the core, but no
carrier is armed. STATUS bits 11:8 and IRQ_STATUS bit 4 say so. Software then:

1. waits until STATUS bits 11:8 show the openings needed, and then until bit 12 = 1 and bit 13 = 0
2. writes a fresh DMTC_OPEN_C for every carrier in use, computed from the current time and the window grid, not
   the old value, which no longer lies on the grid after a timestamp wrap
3. clears IRQ_STATUS bit 4

After an APB reset (`presetn` alone) every register is back at its reset value and the core has every carrier
disabled and unarmed. Software repeats the whole bring-up.

Final drop
----------

The final drop keeps the base's pins, clocks, port budgets, bumps and bring-up. It adds the CSI-RS resource
registers (CSIRS_CFG_C_r and CSIRS_ID_C_r at 0x400 to 0x43C), the counters CSI_COUNT and CSI_DROP, and report
types 4 and 5, all defined in *drsd interface*, section Final drop. The reserved range then starts at 0x448.
With every resource disabled, which is the reset state, software sees the base's reports and counters.

To measure a resource, software writes CSIRS_ID_C_r first and then CSIRS_CFG_C_r with the enable bit set.
Before it changes the identity or the configuration number it clears the enable bit. The two registers may
reach the core in different transfers, and a decision between them would otherwise use the new enable with the
old identity. The receiver of the result port must accept report types 4 and 5.

Final drop, metal revision 1
----------------------------

Release 1.2 is a metal-only fix of the final drop, made on release 1.1's final-drop database. The base is
unchanged. The fix adds, removes, moves and resizes no cell, so the outline, pins, clocks, port budgets and
bumps of release 1.1 stay.

Only the metal masks M1 to M5 and the via masks up to V4 may change. The front-end masks and M6 to M9 with V5
to V8 are those of release 1.1. The comparison of the fix's DEF with release 1.1's (`make m1-layers`, record
*R16: record and release of 1.2, metal revision 1 of the final drop*) finds wiring changed on M1 to M5 and V1 to
V4, on 267 signal nets, and none on V5 to V8, M6 to M9 or the supply nets, so the masks to remake are M1 to M5
and V1 to V4. The GDS of the fix is build/final_m1/final/drsd.gds, and its views are written by `make
handoff-m1`.

Software sees the following, all defined in *drsd interface*, section Metal revision 1:

- REVISION reads 0x00000011 (RTL revision 1, metal revision 1), where the final drop's metal revision 0 reads
  0x00000010 and the base 0x00000000. CAPS stays 0x143.
- IRQ_STATUS bit 5 (CSI update discarded) is set when CSI_DROP changes between snapshots, and IRQ_ENABLE bit 5
  enables it onto `irq`. Software that polled CSI_DROP can enable bit 5 and take the interrupt instead.
- With IRQ_ENABLE bit 5 at 0, its reset value, the reports, the counters and their timing are those of release
  1.1. Software written for metal revision 0 keeps that behaviour as long as it writes 0 to IRQ_ENABLE bit 5,
  which metal revision 0 ignores.

The fix takes spare flip-flops, which have no scan input, for its 18 new flip-flops, so they are on no chain.
The chains keep release 1.1's lengths and order, and the new logic is not tested by scan.

Release 1.3
-----------

Release 1.3 is an all-layer revision of both revisions, for power and for seven RTL repairs. Every mask is new, so
the chip takes a new GDS of each revision (build/flow/final/drsd.gds and build/final_drop/final/drsd.gds, and their
hand-off views from `make handoff-all`). The outline, the keep-out and every pin are those of
flow/drsd_outline.def, as in the earlier releases, and `make pin-identity` checks both layouts against it. Clocks,
port budgets, bumps and bring-up stay.

- Power on the workload at SS: 33.42 mW for the base (release 1.2: 40.60 mW) and 34.48 mW for the final drop
  (41.22 mW), record R22. Both figures hold the limits' 16.4 mW adder for the macros and are estimates, since
  the SRAM views are typical only.
- Static drop at SS: 2.11% on VDD and 1.96% on VSS in both revisions (R22), so the chip keeps at least 0.59
  points of the 2.7% asked on each rail with either revision.
- Software sees release 1.2's registers. The final drop includes IRQ_STATUS and IRQ_ENABLE bit 5 (section Final
  drop, metal revision 1) in its RTL. Both revisions carry RTL repairs, so REVISION reads 0x00000020 in the base
  and 0x00000030 in the final drop (RTL revisions 2 and 3, metal revision 0), and CAPS 0x043 and 0x143. Software
  tells release 1.3 from the earlier releases by REVISION. The four metal tie pairs set REVISION[3:0] for the
  next metal fix of either revision.
- Behaviour that software sees changes only where release 1.2 was wrong. Clearing CTRL bit C now ends the
  carrier's pending occasions, so they can no longer hold up the other carriers. A report's offset counts from
  the window's opening and its timestamp is the PSS's own, also when a window was opened late or the carrier
  was disabled inside it. Co-timed cells of one carrier report in N_ID_2 order, and a cell whose window ends
  just after its PSS is reported, and an occasion more than 65,536 samples into a long window keeps its own
  timestamp and offset. After a core reset the first snapshot comes about 43 ns later than before, and
  snapshots then follow every 30 ns or so as the specification states. The core takes no configuration in the
  first 43 ns after its reset either, so at power-up nothing that the APB side held or sent before its own reset
  reaches the core, and both resets at their minimum lengths leave every carrier disabled and unarmed.
- Scan: the final drop's 18 flip-flops of bit 5 are scan flip-flops on the chains, so capture patterns need no
  mask for them. Clock gates that synthesis added are open while `scan_en` is 1 and follow their enables in
  capture. The chain order is that of the second stitch, in cts/scan_chains.txt of each build folder.
- Spares: 48 groups of 14 gates and flip-flops and 2 tie cells each (768 cells), listed in drsd_spares.csv.
