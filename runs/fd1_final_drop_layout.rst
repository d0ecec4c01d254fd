FD1: first layout of the final drop
===================================

The final drop's RTL is the frozen base with eco/rtl.patch applied (`make eco`), built by the same flow from the
outline-and-pin DEF into build/final_drop (`make final-drop`, commit e581a9c for the RTL, the ECO stage of R09).

Synthesis against the base, the same script and corner:

===========================  ==========  ==========  ================
Figure                       Base        Final drop  Increment
===========================  ==========  ==========  ================
cells                        61,047      65,554      +4,507 (+7.4%)
registers                    13,916      15,050      +1,134 (+8.1%)
clock gates                  26          36          +10
area with macros (um2)       21,172.2    21,867.7    +695.5 (+3.3%)
===========================  ==========  ==========  ================

The requirement plans about 8% more logic, to about 54,000 cells against a base of about 50,000; the increment
is 7.4% of our measured base. A hierarchical synthesis of the first patch put it on the CRS detector, which also
measures CSI-RS (+1,589 cells), the verifier's job list (+1,459), the cell state (+715), the configuration
crossing (+645, 128 more bits of held bus), the APB registers (+560) and the status crossing (+197). Those unit
figures are approximate: unchanged modules moved by up to 570 cells in that run. A first version with a
separate CSI unit came to +16.6% and was dropped, because the CRS detector's sequence, products and sums serve
both measures.

Layout in the shared outline:

- Utilization 48.5% (11,660 um2 of standard cells, `scripts/check_floorplan.py --revision final`), inside the
  47% to 49% window of the 48% target, against R07's estimate of 48.5%. SLVT share 11.8%.
- The ECO stage put 236 delay cells before status-crossing and scan endpoints in shift mode and none in
  functional mode; the final drop's status bus is wider, so more of its snapshot registers sit near zero hold.
- ``signoff run signoff/drsd_final.toml --only frozen,slack,electrical,ir,size``::

      PASS  size         2 of 2 items passed
      ERROR frozen       0 of 1 items passed
              error run: .../frozen/start.v holds no cell in drsd
      PASS  electrical   13 of 13 items passed
      PASS  slack        36 of 36 items passed
      PASS  ir           2 of 2 items passed
      figures: synth_cells=65533 setup_slack_ns=0.073653 hold_slack_ns=0.008044
      VDD  Percentage drop: 2.12 %      VSS  Percentage drop: 2.05 %

- The frozen check builds a netlist from its start DEF and refuses one without cells. The outline-and-pin DEF now
  also holds the 21 macros' places (commit 1b060ad); the floorplan and placement it gives are byte-identical to
  before, and ``--only frozen`` then passed 4 of 4 (ports, pins, pin order, outline).
- Our own checks on this layout (``make own-checks REVISION=final``) passed: floorplan rules, clock report, scan
  flush of the routed netlist (16 chains of 940 to 941 flip-flops, 15,050 in all) and the four-state run.
- scripts/pin_identity.py found all 470 signal pins of this layout identical to the DEF.

Not run here: the final drop's whole sign-off (bench, coverage, mutants, gate simulation, equivalence, crossings,
DRC, LVS); the whole run of both revisions covers it.
