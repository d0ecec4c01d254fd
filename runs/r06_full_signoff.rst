R06: whole sign-off of the frozen base
======================================

``make signoff`` rebuilt the block from synthesis to GDS (stitched scan chains, SRAM clock gates, the reworked
grid of R05, four threads) and ran the whole sign-off command. Two runs decided something.

First run, layout of commit fd9d9d4 (flow unchanged until 132c5d6)::

    FAIL  crossings    4 of 5 items passed
            fail unlisted/func: 1 crossings with no [[crossing]] entry: u_apb_regs.reg_period[84] (pclk) to scan_out[14] (clk)
    FAIL  slack        35 of 36 items passed
            fail hold/shift/FF: -0.000941 ns (at least 0), u_apb_regs.u_status_crossing.status_ack$_DFF_P_/QN to
            u_apb_regs.u_status_crossing.u_ack_sync.sync_first$_DFF_P_/D; 1 of 29382 endpoints miss
    FAIL  ir           1 of 3 items passed
            fail drop/VSS: 3.2286 % (at most 3), 20.3 mV at u_cell_state.g_ram[1].u_ram.u_macro (236.012, 13.92)

- The chain ending on a register-file flip-flop drives its scan_out port, which func mode times on clk. The port
  carries only shift data, so the crossing is listed as test-only (commit 692c519; ``--only crossings`` then
  passed 6 of 6).
- In shift mode both clocks come from one 10 ns clock, so the toggles between the domains are timed for hold
  with both trees' latencies, which the flow's constraints leave out. A delay cell ahead of each of the four
  toggle synchronizers' first stages covers the difference (commit ce913c5).
- VDD now passes. VSS misses by 0.23 points in the east cluster.

Second run, layout of commit ce913c5, with ``--record``::

    SIGNOFF FAIL drsd (not signed off): 27 passed; failed: ir, record; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL  ir           1 of 3 items passed
            fail drop/VSS: 3.2344 % (at most 3), 20.4 mV at u_cell_state.write_data[41]$_DFFE_PP_ (224.667, 39.42)

The record item failed only on its own stale open row, since this run wrote ``runs/signoff.csv``.

=============================  ===============  ===============
Figure                         First run        Second run
=============================  ===============  ===============
setup slack, func SS           +37.1 ps         +45.6 ps
hold slack, worst              -0.9 ps (shift)  +5.2 ps (shift SS)
hold slack, func FF            not noted        +10.1 ps
static drop VSS / VDD          3.23% / pass     3.23% / pass
power (workload, SS)           40.1 mW          40.1 mW
standard-cell area             10,675 um2       10,670 um2
placed cells                   not noted        69,962
router violations, DRC         0, 0             0, 0
=============================  ===============  ===============

The remaining VSS drop sits in the east cluster, whose current reaches the nearest VSS bumps, 20 to 35 um
away, through 0.4 um M8 straps. The bump grid (50 um a rail) stands for the package and was not moved. The next
step is more VSS metal on M8 and M9 over and beside the register files, judged first with
``--only ir,grid,routing,drc``. Paths through the SRAMs rest on the kit's typical-only views with a 10% derate,
so their slacks are estimates.
