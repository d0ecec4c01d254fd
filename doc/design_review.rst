drsd design review findings
===========================

The plan of drsd was reviewed in three passes (ordinary operation, limits and errors, budgets), which gave
DR-1 to DR-18, and then once more, which gave R2-1 to R2-5. The final drop's specification was reviewed on its
own, which gave R3-1 to R3-11. R4-1 was found on both revisions after the RTL freeze. R5-1 to R5-5 are the
risks of metal revision 1 of the final drop (release 1.2). Each finding rests on a concrete failing case, and for
R5-1 to R5-5 it is the case that would fail without the rule. The fixes are part of *drsd specification and plan*
and *drsd interface*. Each finding up to R4-1 has a covering bench run or layout run. The covers of
R3-1 to R3-11 are cases written by the reference model, and they run in the final drop's bench (eco/tb.patch).
All twelve base bench runs pass on the frozen RTL with LANES = 3. The layout covers of the first rows come from
the first full flow (*R04: derived outline and the first flow to GDS*), later ones from the runs they name.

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
     - The outline is derived from a placement of the final drop's RTL, at 48% of the core less the macros and
       the keep-out, with the base's routed-to-placed ratio: 237.6 x 157.68 um (run R07). The first outline,
       240.192 x 159.84 um from the placed base with 10% to routing and 8% for the final drop, would have left
       the final drop at 46.3%.
     - full sign-off run and the utilization script
     - run. In the new outline the routed base measures 44.9% of the free core and the final drop's estimate
       is 48.5% (run R07). The utilization script confirms the base at 10,791 um2, 44.9%, on the layout of the
       whole sign-off run R09. The final drop's routed utilization has not been checked yet.
   * - DR-11
     - IR drop judged at the typical corner read about 2.4% where SS reads about 3.0%.
     - serious
     - The power corner is SS in the locked limits.
     - power and IR checks of the full sign-off run
     - run and passed on the base. The IR check runs at SS in the whole sign-off run. With VSS on every rail
       across the east cluster (run R08) the drop is 2.13% on VDD and 2.12% on VSS in the outline of R07, and
       the whole run R09 measures the same. Before that VSS read 3.23% (run R06), and before the SRAM clock
       gates 16.2% and 15.7% (run r18). The final drop's IR check has not run yet.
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
     - run. The sign-off run of r18 counted 68,105 placed cells, and R09 70,791, against the planned 50,000.
       LANES = 3 stays the count nearest the plan.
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
     - bench runs cluster (second site 150 samples after the first, all 24 candidates accepted) and overload.
       The slots case in bench run samepss has a pair take the third slot of its group.
     - run on the RTL at LANES = 3 (bench runs cluster, overload and samepss pass)
   * - R2-5
     - A reset assertion that reached synchronous-reset flip-flops inside their setup window could make port
       outputs metastable.
     - serious
     - Assertion and release both pass the two synchronizer stages. The minimum reset lengths include them.
     - bench run reset_min, crossings check of the full sign-off run
     - run on the RTL at LANES = 3 (bench run reset_min passes). The crossings check of run r9 passes the reset
       synchronizers and leaves one entry open, `presetn` in shift mode, which finds no crossing of its own.
   * - R3-1
     - A CSI job's s lies ahead of W_C when the job is created, so the base readiness, read as unsigned, found
       it ready and its load late.
     - serious
     - Readiness reads (W_C - s) mod 2^16 as a signed 16-bit number, at least 128. The base jobs, whose s lies
       behind W_C, keep their readiness.
     - bench runs csi_one and csi_cluster (JOB_LATE unchanged)
     - run: csi_one and csi_cluster pass on the final drop's RTL (bench check of its R14 record and release
       runs)
   * - R3-2
     - A carrier disabled while its candidates held CSI contexts froze W_C, so they held slots and contexts and
       later measured samples from after the gap.
     - serious
     - Each capture that clears CTRL bit C ends every candidate of carrier C waiting for CSI9 or CSI10 and frees
       its slot and context. A running CSI job of carrier C hands on nothing. The first decision needs the
       carrier enabled.
     - bench run csi_disable (new)
     - run: csi_disable passes on the final drop's RTL (bench check of its R14 record and release runs)
   * - R3-3
     - The measured result of a replaced cell is discarded.
     - moderate
     - No change. The result accumulates into a table entry, a cell no longer in the table has no word, and no
       value is reported that the table does not hold. CSI_DROP counts it.
     - bench run csi_replace (CSI_DROP 1)
     - not changed
   * - R3-4
     - In csi_replace the pair's second replacement followed the first with nothing written between, so word 32
       could not show each clear. The base said that two new live cells never evict each other.
     - moderate
     - A new cell 420 samples after the pair replaces entry 0 after the second cell's update, so a missing clear
       reads x + y. The pair stays for CSI_DROP. The base text says when new cells evict each other.
     - bench run csi_replace
     - run: csi_replace passes on the final drop's RTL (bench check of its R14 record and release runs)
   * - R3-5
     - The csi_reset_apb run had no expected end state.
     - moderate
     - The case folder holds cell_table_apb.hex and csi_table_apb.hex, listed in the case-file table.
     - bench run csi_reset_apb
     - run: csi_reset_apb passes on the final drop's RTL (bench check of its R14 record and release runs)
   * - R3-6
     - The base misses the VSS drop limit in the east cluster (3.23% against 3%, run R06), and the final drop
       adds switching logic while its power workload runs no CSI job.
     - moderate
     - The grid change goes into the flow for both revisions. The CSI contexts' registers load only while their
       job runs. The missing CSI switching in csi_workload is stated as a known limit.
     - IR check of the final drop's sign-off run
     - closed. The grid change is in the flow for both revisions. With the straps carried under the keep-out
       (R13), the IR check passes on both: base 2.12% on VDD and 2.05% on VSS, final drop 2.12% and 2.07%
       (sign-off runs of R14).
   * - R3-7
     - The CSI measure was planned at 400 cycles, against about 600 from the CRS detector's figures for four
       sequences.
     - minor
     - Derived per sequence (127 cycles of setup and 4 an element): 607 cycles for CSI9 and 655 for CSI10. The
       job, candidate and cluster budgets and the generator's schedule use them.
     - generator schedule of csi_cluster (last CRS4 load 150 samples before its deadline)
     - done in the model, RTL cycles not measured
   * - R3-8
     - CSIRS_CFG and CSIRS_ID may reach the core in different transfers, and a decision between them mixes old
       and new fields.
     - minor
     - The interface gives the order (identity before enable, enable cleared before an identity change) and
       what a decision in between uses.
     - bench run csi_one (its timed writes keep the order)
     - run: csi_one passes on the final drop's RTL (bench check of its R14 record and release runs)
   * - R3-9
     - The interface did not say what JOB_LATE and CONFIRM_COUNT count for CSI work.
     - minor
     - A late CSI load ends only the CSI measure, counts in JOB_LATE and sets IRQ bit 3. CONFIRM_COUNT counts
       occasions as in the base.
     - the final drop's bench runs (CONFIRM_COUNT). No case has a late CSI load.
     - run: every run of the final drop's bench passes (bench check of its R14 record and release runs); no
       case has a late CSI load, so that path is not run
   * - R3-10
     - "Exactly like the base" included job timing, which the CSI word clear at each type 1 occasion moves by a
       cycle.
     - minor
     - With every resource disabled the reports and counters are the base's, and job timing may differ by one
       cycle per type 1 occasion.
     - every base run on the final drop
     - run: the twelve base runs, each chained ahead of a CSI case and checked against the base cases' expected
       files, pass on the final drop's RTL (bench check of its R14 record and release runs)
   * - R3-11
     - csi_one and csi_two measured 9 of the 12 configurations, and the order of type 4, type 5 and the
       occasion's report was not checked.
     - minor
     - Both cases now measure all twelve, and configuration 4 must stay unmeasured. The bench checks type 4
       before type 5 and both after the occasion's type 1 or 2 report.
     - bench runs csi_one and csi_two
     - run: csi_one and csi_two pass on the final drop's RTL (bench check of its R14 record and release runs)
   * - R4-1
     - The base and the final drop read the same ID and CAPS, and CAPS has no bit for CSI-RSRP, so neither
       software nor a metal-only fix can tell the revisions apart.
     - moderate
     - REVISION at 0x00C (RO), with the metal revision in [3:0] from four pairs of tie cells and the RTL revision
       in [7:4], and CAPS bit 8 for CSI-RSRP. The base reads CAPS 0x043 and REVISION 0x00, the final drop 0x143
       and 0x10.
     - bench runs `+test=apb` of the base and of the final drop, which read both registers at their exact values
     - closed. Both apb runs read the exact values and a write to REVISION answers PSLVERR. All bench runs of
       both revisions pass (function check of commit 289f7f5), and the layouts keep all eight tie cells in
       abutting pairs (floorplan check, rule revision_ties).
   * - R5-1
     - A compare of CSI_DROP on the core side would need a crossing of its own for its result, and a compare
       against the status bus before its capture would read bits in flight.
     - minor
     - The compare is made in the pclk domain, between snap_csi_drop, which the existing status crossing loads
       under its synced toggle, and the reference last_csi_drop, which loads from it at each snapshot. The fix
       adds no crossing and no synchronizer.
     - crossings check of metal revision 1's sign-off
     - closed. The crossings check passes 6 of 6 items on the fix's layout in R15 and R16, with the
       crossings of release 1.1 and none added.
   * - R5-2
     - A W1C of bit 5 in the pclk cycle in which a snapshot shows a changed CSI_DROP would lose that change if
       the clear won.
     - minor
     - The set wins, as for bits 0 to 4, because the bit's next state is its old state less the clear, or the
       set.
     - bench run `+test=overload,csi_irq` (a W1C in every snapshot cycle) and the unit test of the APB registers
       (tests/apb_irq_tb.sv, clears one cycle before, with and after the set)
     - closed. Both pass on the fix and fail on a copy in which the clear wins for bit 5 (`make m1-mutants`,
       mutant clear_wins).
   * - R5-3
     - After `presetn` the reference reads 0, so the first snapshot would set bit 5 for every discard counted
       before the APB reset.
     - moderate
     - The first snapshot after `presetn` only loads the reference (reference_valid), as for bits 0 to 3, and
       never sets bit 5.
     - bench run `+test=overload,csi_irq` and the unit test of the APB registers
     - closed. Both pass on the fix and fail on a copy that sets bit 5 at the first snapshot (mutant
       first_snapshot).
   * - R5-4
     - A core reset returns a nonzero CSI_DROP to 0, which sets bit 5 although no update was discarded, and
       software that reads CSI_DROP after the interrupt finds 0.
     - minor
     - No change to the rule of bits 0 to 3. Any change sets the bit, and a reset of a count already 0 sets
       nothing. The same core reset sets bit 4, and the interface states the case, so software can tell it from
       a discard.
     - bench run `+test=overload,csi_irq` (core reset with CSI_DROP at 1) and the unit test (core reset from
       0x1234 and from 0)
     - closed. Both pass on the fix.
   * - R5-5
     - The spare flip-flops are DFFHQNx1 and have no scan input, so the 18 new flip-flops (last_csi_drop[15:0],
       irq_status[5], irq_enable[5]) can't join a chain.
     - moderate
     - None in metal, since a scan flip-flop would be a new cell. The new flip-flops and the gates that feed
       only them are not tested by scan, a loss of test coverage for that logic. Their state at a capture is
       not set by the scan load, so capture patterns must mask `irq` and bit 5 of the IRQ_STATUS and IRQ_ENABLE
       reads. Release 1.3 carries the change in the final drop's RTL (eco/m1_rtl.patch applied after
       eco/rtl.patch), so the 18 flip-flops are scan flip-flops on the chains.
     - release 1.3: the final drop's chains hold 15,068 flip-flops, these 18 among them (check_floorplan
       scan_cells and chains rules, scan flush of the routed netlist); release 1.2 stays unscanned there.
     - closed in release 1.3
