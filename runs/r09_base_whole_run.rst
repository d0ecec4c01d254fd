R09: whole sign-off of the base on the new outline, and the ECO stage
======================================================================

The first whole run on the outline of R07 with the grid of R08 (commit 0f38fe7, `make BUILD=build/flow gds`
from an empty build folder, then ``signoff run signoff/drsd.toml --record``) passed 27 checks and failed one::

    SIGNOFF FAIL drsd (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt,
    levels, faults, record
    FAIL  slack        32 of 36 items passed, 344 s
      fail hold/func/FF: -0.000953 ns, u_history_writer.sample_data[246]$_DFFE_PP_/QN to
           u_history_writer.g_bank[15].u_bank.u_macro/wd_in[54]; 1 of 29375 endpoints miss
      fail hold/shift/SS: -0.033973 ns, scan_in[4] to u_apb_regs.u_status_crossing.snap_cand_count[15]$_DFFE_PP_/SI
      fail hold/shift/TT: -0.021971 ns, same path
      fail hold/shift/FF: -0.01682 ns, same path; 2 of 29382 endpoints miss
    PASS  ir           2 of 2 items passed
    figures: setup_slack_ns=0.042523 hold_slack_ns=-0.033973 power_mw=40.74 cell_area_um2=10791

Our own checks passed (floorplan rules, clock report, scan flush of the routed netlist, four-state run), but only
the floorplan rules read R09's own layout: the Makefile gained the ECO stage while they ran, so the clock report
and the scan flush ran on the layout rebuilt with the ECO.

Causes:

- The stitching of the new placement starts chain 4 on a `pclk` flip-flop of the status crossing. The flow times
  `scan_in` against `clk` only and treats the crossing as asynchronous, so it never saw this path's hold, which in
  shift mode has the whole `pclk` tree's latency against it.
- Bank 15's write data meets hold by 0 to 3 ps at FF in sign-off, and by 4 to 6 ps more in the flow's own
  extraction, because sign-off derates the macros' typical-only views.

Fix: an ECO stage on the routed database (flow/eco.tcl, make target eco-route, between routing and GDS). It runs
once in shift mode and once in functional mode, each in a session of its own, with the layout's own extraction
(`extract_parasitics -for_timing`). Every endpoint below 4 ps of hold at SS or FF, or below 10 ps at a macro input,
gets an HB4 delay cell beside it, one a round, until none is left; the nets whose pins changed lose their wires and
are routed again incrementally, and fill is placed again. A first version used the resizer's hold repair, which
estimates every wire again and inserted 1,006 buffers for 123 endpoints; the targeted version inserts 49.

On a copy of R09's layout the ECO inserted 48 cells in shift mode and 1 in functional mode, routed 101 nets again
with 0 router violations, and ``signoff run ... --only slack`` then passed::

    PASS  slack        36 of 36 items passed, 229 s
    figures: period_ns=0.90422 setup_slack_ns=0.042477 hold_slack_ns=0.006443

The same run also found that the flow's own timing reports after extraction had no wire parasitics, since the
extraction reaches timing only through a SPEF; the flow now extracts with `-for_timing`.

=============================  ==================  ==================
Figure                         R09                 R09 + ECO (copy)
=============================  ==================  ==================
setup slack, worst             +42.5 ps            +42.5 ps
hold slack, worst              -34.0 ps (shift)    +6.4 ps
static drop VDD / VSS          2.13% / 2.12%       not run
standard-cell area             10,791 um2          about 10,800 um2
=============================  ==================  ==================
