drsd integration notes
======================

drsd is one flat hard block of about 215 x 143 um (first estimate, to be fixed at RTL freeze) with a 30 x 30 um
keep-out at its north-east corner. It needs two clocks, two resets, a supply mesh on M9 and software that
programs each carrier's DMTC window. The ports and registers are defined in *drsd interface*.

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

Floorplan facts
---------------

- The 30 x 30 um keep-out square at the north-east corner holds no cell, wire or via of the block on any layer.
  It is left for the chip's process and temperature monitor.
- Carrier ports are on the west edge, carriers 0 to 3 from south to north, with `rx_time`, `clk` and `rst_n`
  in the middle. The result port, APB and `irq` are on the east edge below the keep-out, and the test pins on the
  south edge. The base and the final drop have the same pins in the same places.
- The block's signals and clocks use M1 to M7. The power mesh is on M8 and M9, and the block's supply
  pins (VDD, VSS) are its M9 straps, to be joined by the chip's grid.
- The block's static IR drop target is 3% of each rail at SS, 0.63 V, 100 C.

Hand-off views
--------------

`make handoff` produces the views from the routed database:

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - layout of the block
   * - LEF
     - abstract with pins, keep-out and obstructions
   * - Liberty
     - timing views at the slow and fast corners
   * - Netlist
     - routed Verilog netlist
   * - SPEF
     - extracted parasitics
   * - SDC
     - the block's constraints in functional and shift modes

The block is not signed off yet.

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
