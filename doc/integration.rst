drsd integration notes
======================

drsd is one flat hard block of 240.192 x 159.84 um with a 30 x 30 um keep-out at its north-east corner. The core
fills the die, and the outline and pins are fixed for both revisions. The block needs two clocks, two resets, a
supply grid on M9 and software that programs each carrier's DMTC window. The ports and registers are defined in
*drsd interface*.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - What to provide
   * - `clk`
     - 1105.92 MHz (904.22 ps), 100 MHz in shift mode
   * - `pclk`
     - 100 MHz (10 ns), asynchronous to `clk`, also 100 MHz in shift mode
   * - `rst_n`
     - active low, asynchronous, at least 8 `clk` cycles low
   * - `presetn`
     - active low, asynchronous, at least 4 `pclk` cycles low
   * - `test_mode`, `scan_en`
     - 0 in functional mode, 1 in shift mode

Both resets are synchronized inside the block, assertion and release alike, and each may be applied alone. In
shift mode `test_mode` bypasses the reset synchronizers and forces the block's clock gates on. Setup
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

Outline and pins
----------------

The die and the core are the rectangle from (0, 0) to (240.192, 159.84) um. Signal pins sit on the block edge:

.. list-table::
   :header-rows: 1
   :widths: 12 10 16 62

   * - Edge
     - Layer
     - Span (um)
     - Ports, in order
   * - west
     - M4
     - y 43.02 to 116.84
     - carrier 0, carrier 1, `rx_time`, `clk`, `rst_n`, carrier 2, carrier 3, from south to north (286 pins)
   * - east
     - M4
     - y 57.18 to 128.84
     - result port, APB, `pclk`, `presetn`, `irq`, from south to north (150 pins)
   * - south
     - M5
     - x 170.99 to 205.12
     - `scan_en`, `test_mode`, `scan_in`, `scan_out`, from west to east (34 pins)

Within a bus the bits run in index order. Every port that switches has a buffer of its own beside its pin. The
base and the final drop have the same pins in the same places.

- The 30 x 30 um keep-out square at the north-east corner, from (210.192, 129.84) um, holds no cell, wire or via
  of the block on any layer. It is left for the chip's process and temperature monitor.
- The block's signals use M2 to M7 (M1 only inside cells), and its clocks M4 to M7.
- The block's supply pins (VDD, VSS) are its M9 straps, 1.2 um wide at a pitch of 5.4 um (44 VDD and 45 VSS
  straps), to be joined by the chip's grid. The pin definitions also hold the ends of the M1 and M2 rails and of
  the M8 straps where they meet the block edge.
- The block's static IR drop target is 3% of each rail at SS, 0.63 V, 100 C. It is not met yet (16.2% on VDD
  and 15.7% on VSS in the first full flow, before the SRAM clock gates).

Scan
----

The block has 16 scan chains. Chain i runs from `scan_in[i]` to `scan_out[i]` and holds 869 or 870
flip-flops, 13,912 in all. In shift mode both clocks run at 100 MHz with `scan_en` = 1 and `test_mode` = 1.

- Each chain keeps to one clock per segment. Where it passes between `clk` and `pclk` a lockup latch, clocked
  by the launching flip-flop's clock, holds the bit through the high phase. The block has two such latches.
- The scan flip-flops have only an inverted output, so every flip-flop of a chain inverts the shifted bit.
- The chain order (chain, position, instance, kind and clock) is written by the placement stage to
  build/flow/place/scan_chains.txt. `make handoff` does not copy it.
- A scan flush through every chain passes in a four-state gate simulation of the placed netlist.

Hand-off views
--------------

`make handoff` routes the block if needed, writes the GDS and then the views into build/flow/handoff/:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Content
   * - drsd.gds
     - layout of the block. The three SRAM types have no layout in the kit and are empty cells, to be filled
       by the chip's macro layouts.
   * - drsd.lef
     - abstract with pins, keep-out and obstructions over the occupied layers
   * - drsd_slow.lib, drsd_fast.lib
     - timing views at the slow and fast corners, each written in a session of its own corner. The SRAM
       views are typical only, so the SRAM paths in both are estimates.
   * - drsd_views.sdc
     - the constraints the timing views were made from, the block's constraints without
       `set_driving_cell`, so that the chip's own drivers don't count twice
   * - drsd.v
     - routed Verilog netlist
   * - drsd.spef
     - extracted parasitics, with the kit's extraction rules
   * - drsd.sdc
     - the constraints as the flow times the block (functional clocks, `scan_en` and `test_mode` left free),
       with the clocks propagated

The routed database, DEF, netlist, constraints, SPEF and GDS are also in build/flow/final/ (drsd.odb,
drsd.def, drsd.v, drsd.sdc, drsd.spef, drsd.gds). The shift-mode constraints are the block's constraint file
read with SIGNOFF_MODE set to shift, and they are not a separate view. The outline and pin DEF for the final drop
is written at base sign-off.

The block is not signed off yet. Static IR drop is the main open item of the first full flow. The others are
listed in *drsd specification and plan*, section Verification status.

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
