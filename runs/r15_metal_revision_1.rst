R15: metal revision 1 of the final drop, first whole sign-off
=============================================================

Commit 7ab6209, build folder built from release 1.1's final drop (its DEF checksum matches
eco/m1_start.sha256), `make final-m1` and one `signoff run signoff/drsd_final_m1.toml` without
--record, 111 minutes on the machine alone.

What was made
-------------

The changed cone of metal revision 1 (the reference last_csi_drop, IRQ_STATUS bit 5, IRQ_ENABLE bit 5,
and the bit 5 terms ORed into the next states of irq and apb_prdata[5]) was synthesized onto the
eleven masters of the spare groups and bound to spare cells near its connections. Two first tries
were judged at the layout's own timing and changed before this run:

- With the reset mux rebuilt from presetn inside the cone, one spare gate drove the reset of 18
  flip-flops across 21 groups: 905 ps of slew (limit 320 ps) and -394 ps on the presetn bound in shift
  mode. The cone now takes the reset at each use from the nearest net of the existing reset tree (34
  nets).
- With the snapshot strobe taken from its only net, the strobe's inverters reached 379 ps of slew.
  Eight spare buffers now repeat it, two reference bits each (one OAI22 a group puts the bits 20 to
  40 um apart).

A net that only gains loads keeps its wires and gets a branch from its driver; the router sees every
other net as a special net and routes on M2 to M5 only. The old next-state net of irq runs on M6
and M7, so it was cut off the flip-flop's D pin below M5 (8 wire statements on M1 to M4). One branch
ended beside another net's line end on M2; its anchor moved to a load pin (eco/m1_anchors.txt).

Spares used (162 of 714, in 22 of 42 groups):

======================  =====
Master                  Used
======================  =====
NAND2x1                 40
INVx1                   38
DFFHQNx1                18
NOR2x1                  17
OAI22x1                 16
XNOR2x2                 14
BUFx2                   8
AOI21x1                 5
OAI21x1                 4
XOR2x2                  2
======================  =====

By group: g04 2, g05 8, g11 7, g17 2, g19 7, g22 1, g23 7, g24 8, g25 7, g26 10, g27 9, g28 11,
g29 12, g30 11, g31 14, g32 7, g33 8, g35 4, g38 10, g39 6, g40 8, g41 3. The OAI22 (one a group)
and the XOR/XNOR pair bound the spread: the 16 reference bits need 16 groups. A next tape-out would
profit from two OAI22 or AOI22 cells a group in the east strip.

Sign-off excerpts
-----------------

::

    PASS  frozen       13 of 13 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  bench        16 of 16 items passed
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: apb_paddr[0]
    ERROR record       0 of 1 items passed
    figures: setup_slack_ns=0.085601 hold_slack_ns=0.008685 power_mw=41.217 cell_area_um2=11708 synth_cells=65730
    SIGNOFF FAIL drsd_final_m1 (not signed off): 28 passed; failed: electrical, record

The frozen check's figures: cells added 0, removed 0, resized 0, moved 0; nets rerouted 267 (the
nets that the patch connects: 205 routed again, 63 branched, the cut net among them). M6 to M9, V5
to V8, the base layers, ports, pins, pin order and outline show 0 changes.

Worst paths (sign-off timing, `scripts/worst_paths.py`):

=====  ======  ======  =======  =====================================================
Mode   Corner  Check   Slack    End
=====  ======  ======  =======  =====================================================
func   SS      setup   +85.6    u_verifier.occ_time[23]
func   FF      hold    +8.7     u_cell_state.g_ram[2].u_ram.u_macro
func   TT      hold    +18.1    u_apb_regs.reg_period[70]
shift  SS      setup   +90.4    u_apb_regs.apb_prdata[5] (from presetn, through the fix)
shift  FF      hold    +8.7     u_cell_state.g_ram[2].u_ram.u_macro
=====  ======  ======  =======  =====================================================

Open
----

- port_buffers: the binding took apb_paddr[0]'s own port net for the read decode. The cone now
  takes only nets behind the input buffers (net4480). The rebuilt layout of commit a20e01a passes
  `signoff run signoff/drsd_final_m1.toml --only electrical,frozen` (electrical 13 of 13 items once
  the pending row went, frozen 13 of 13); its whole sign-off is still to run.
- No --record or --release run, no layout picture with the used spares marked, and `make signoff`
  (both layouts and the fix from a clean checkout) has not run yet.
- The routed final drop's own checks passed on this layout (`make own-checks-m1`: floorplan rules
  with the binding, clock report, scan flush, four-state run); `make m1-start-broken` and
  `make m1-binding-broken` fail as they must.
