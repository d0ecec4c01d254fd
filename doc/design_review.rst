drsd design review findings
===========================

The plan of drsd was reviewed in three passes (ordinary operation, limits and errors, budgets), which gave
DR-1 to DR-18, and then once more, which gave R2-1 to R2-5. Each finding rests on a concrete failing case. The
fixes are part of *drsd specification and plan* and *drsd interface*. Each finding has a covering bench run or
layout run. All twelve bench runs pass on the frozen RTL (commit 2144ef6) with LANES = 3. The layout covers come
from the first full flow and its sign-off run, on a routed base without scan chains and on the RTL before the
SRAM clock gates (*R04: derived outline and the first flow to GDS*, runs r9 and r18).

.. list-table::
   :header-rows: 1
   :widths: 6 27 7 26 18 16

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
     - Status
   * - DR-1
     - Twelve co-timed candidates from one site on four carriers overran a short queue, and the last ones loaded
       symbol 4 after it was overwritten while a check at service start passed them.
     - serious
     - Slots per carrier and reference (now four, R2-4), a candidate budget of at most 14,000 cycles so that a
       cluster ends within 60% of its deadline (about 9,500 in the RTL), a lateness check at every load, late
       candidates dropped and counted.
     - bench runs cluster and overload
     - run on the RTL at LANES = 3 (bench runs cluster and overload pass)
   * - DR-2
     - Three passes per four samples left positions uncorrelated at 3 lanes and repeated them at 5 or 6.
     - serious
     - Three passes per carrier for every LANES new samples.
     - bench runs workload and detect (PSS at every residue mod LANES)
     - run on the RTL at LANES = 3 (bench runs workload and detect pass)
   * - DR-3
     - Interleaved passes of several carriers normalized references 1 and 2 with another carrier's energy.
     - serious
     - The three passes of a position set run back to back, the energy is kept per carrier, skip-ahead only
       before a reference-0 pass.
     - bench run detect (carriers 20 dB apart)
     - run on the RTL at LANES = 3 (bench run detect passes)
   * - DR-4
     - Two co-timed cells with the same N_ID_2 shared one peak, and only the stronger was ever verified.
     - serious
     - The SSS step keeps the best two passing hypotheses, each with its own CRS test. The limit for cells more
       than one cyclic prefix apart is stated.
     - bench run samepss
     - run on the RTL at LANES = 3 (bench run samepss passes)
   * - DR-5
     - The final drop's CSI-RS symbols end about 420 samples after hand-on, and a verifier holding one candidate
       until then lets a cluster age out.
     - serious
     - A job list with earliest start and deadline per job, served earliest deadline first. CSI-RS jobs join it
       as deferred jobs.
     - bench run cluster (symbol-7 jobs wait), and in the final drop a cluster run with CSI-RS on every confirmed
       cell
     - run on the RTL at LANES = 3 (bench run cluster passes), final drop planned
   * - DR-6
     - After an even number of writes the toggle is back at 0, so a core reset alone left the core on defaults
       while APB read back the programmed values. An APB reset alone had the mirror fault.
     - serious
     - After its reset the core requests a reload and keeps its carriers disabled until it arrives. After
       `presetn` one update with the defaults is sent. Held buses are never reset.
     - bench runs reset_core, reset_apb, reset_min
     - run on the RTL at LANES = 3 (bench runs reset_core, reset_apb and reset_min pass)
   * - DR-7
     - A registered `rpt_ready` acted a cycle late, so one word was taken twice and the next lost.
     - serious
     - `rpt_ready` drives the output load enable and the FIFO read in the same cycle, with the output flip-flops
       at the east pins.
     - bench run backpressure, placed timing of the `rpt_ready` path
     - run on the RTL at LANES = 3 (bench run backpressure passes). The routed `rpt_ready` path met timing at
       every corner at sign-off of the first full flow.
   * - DR-8
     - 2^24 Ts is not a whole number of subframes or periods, so windows and offsets taken from `rx_time`
       modulo a period shifted at every wrap.
     - serious
     - Next opening held as a 24-bit time advanced by the period mod 2^24, wrap-safe compares, offsets counted
       from the window opening.
     - bench run wrap
     - run on the RTL at LANES = 3 (bench run wrap passes)
   * - DR-9
     - One south row with all 13 south macros left channels of 3.7 um, under the macro halo.
     - serious
     - Rows hold only the history macros as face-to-face pairs with channels of at least 8 um. DFT and cell-state
       macros form a cluster at the east end of the band.
     - floorplan run and congestion map at global route
     - run in the first full flow. Channels are 9.06 um wide, and global route had no overflow from run r3 on.
   * - DR-10
     - Sized from the synthesized cell area, the outline left no room for hold buffers, clock tree and repair,
       which push the final drop to 48.5 to 49.7%.
     - serious
     - The outline is fixed at RTL freeze from the placed base area with 10% to routing and 8% for the final
       drop, 240.192 x 159.84 um.
     - full sign-off run and the utilization script
     - run in the first full flow. The routed base measured 10,559 um2, 42.3% of the free core, so the final
       drop lands near 45.7%, within 48%.
   * - DR-11
     - IR drop judged at the typical corner read about 2.4% where SS reads about 3.0%.
     - serious
     - The power corner is SS in the locked limits.
     - power and IR checks of the full sign-off run
     - run and open. The IR check runs at SS in the whole sign-off run. After the SRAM clock gates and the
       grid rework VDD passes and VSS reads 3.23% against 3% in the east cluster (run R06); before them 16.2%
       and 15.7% (run r18).
   * - DR-12
     - Offsets on both sides of the subframe boundary (1918, then 1) failed a plain difference test.
     - minor
     - The match uses the distance modulo 1920.
     - bench run wrap (offset 1918 matched at 1, tolerance 3)
     - run on the RTL at LANES = 3 (bench run wrap passes)
   * - DR-13
     - A core reset near the pclk capture could tear the status snapshot.
     - minor
     - Held buses and acknowledge registers are not reset, and a fresh snapshot follows each reset.
     - bench run reset_core (counters read across the reset)
     - run on the RTL at LANES = 3 (bench run reset_core passes)
   * - DR-14
     - With the clock-gate enables held by `test_mode`, no register behind a gate was timed in shift, so hold
       there went unrepaired.
     - minor
     - The flow's constraints leave the enables free, sign-off holds them by case analysis.
     - shift-mode hold at FF in the full sign-off run
     - run and passed. Shift-mode hold at FF missed by 0.9 ps on one toggle synchronizer in the first whole
       run; with a delay cell ahead of each toggle synchronizer it passes, +7.4 ps at FF and +5.2 ps worst
       (run R06).
   * - DR-15
     - The SRAM read wire of up to 150 um was not in the stage budget.
     - minor
     - The budget of about 735 ps per stage now counts it (estimate on typical-only SRAM models).
     - placed timing of the SRAM read path
     - run in the first full flow. The SRAM read path meets timing at sign-off, where the worst setup slack
       is +24.6 ps at SS (run r18, estimate on typical-only SRAM models).
   * - DR-16
     - Skipping ahead only at the history's depth let candidates go stale before they could be verified.
     - minor
     - Skip-ahead at a backlog of 300 samples, beyond which a candidate could no longer be verified.
     - bench run workload (overrun, SKIP_COUNT and `irq`)
     - run on the RTL at LANES = 3 (bench run workload passes, 25.46 correlations per us)
   * - DR-17
     - A ripple 24-bit compare in the running-maximum loop had no margin.
     - minor
     - Log-depth comparator.
     - placed timing of the running-maximum loop
     - run in the first full flow, the loop meets timing at sign-off (run r18)
   * - DR-18
     - The locked ceiling of 100,000 cells lets synthesis reach 150,000.
     - not changed
     - It is a ceiling against a failed synthesis run. The planned size is held by choosing LANES to come
       nearest 50,000 placed cells. The first synthesis counted 60,624 cells at three lanes, 64,908 at four and
       68,160 at five, so LANES = 3.
     - placed cell count reported against 50,000 with each routed run
     - run. The sign-off run of r18 counted 68,105 placed cells against the planned 50,000. LANES = 3 stays
       the count nearest the plan.
   * - R2-1
     - A core reset alone reloaded the stored DMTC opening, which no longer lies on the window grid after a
       timestamp wrap, so every later window missed the DRS.
     - serious
     - After a core reset each carrier stays unarmed until software writes a fresh opening. STATUS and
       IRQ_STATUS bit 4 flag it. No other configuration update reloads an opening.
     - bench run reset_core
     - run on the RTL at LANES = 3 (bench run reset_core passes)
   * - R2-2
     - Replacing the entry with the fewest occasions kept dead cells, and two new live cells evicted each other
       in every window.
     - serious
     - Each entry stores the window it was last seen in, and the entry unseen longest is replaced.
     - bench run celltable
     - run on the RTL at LANES = 3 (bench run celltable passes)
   * - R2-3
     - A second cell under a shared PSS peak, delayed inside the cyclic prefix, was lost, because its delay is a
       phase ramp over the bins (about 30 dB loss over the SSS bins and 19 dB over the CRS).
     - serious
     - Differential detection (products of neighbouring bins) in the SSS and CRS tests.
     - bench run samepss
     - run on the RTL at LANES = 3 (bench run samepss passes)
   * - R2-4
     - With one slot per carrier and reference, the second of two sites 150 samples apart found its slot taken
       and was lost.
     - serious
     - Four slots per carrier and reference. A candidate with no free slot is dropped and counted.
     - bench runs cluster and overload, cluster (sites 420 samples apart). The 150-sample geometry of the case
       is planned. The slots case in bench run samepss has a pair take the third slot of its group.
     - run on the RTL at LANES = 3 (bench runs cluster, overload and samepss pass)
   * - R2-5
     - A reset assertion that reached synchronous-reset flip-flops inside their setup window could make port
       outputs metastable.
     - serious
     - Assertion and release both pass the two synchronizer stages. The minimum reset lengths include them.
     - bench run reset_min, crossings check of the full sign-off run
     - run on the RTL at LANES = 3 (bench run reset_min passes). The crossings check of run r9 passes the reset
       synchronizers and leaves one entry open, `presetn` in shift mode, which finds no crossing of its own.
