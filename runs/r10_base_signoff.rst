R10: base signed off
====================

Commit d030477 with the ECO stage of R09, built from an empty folder (`make BUILD=build/r10 gds`, the sign-off
configuration read with ``-D build=build/r10``) and signed off with ``signoff run signoff/drsd.toml --record``::

    SIGNOFF PASS drsd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_correlations_per_us=25.464 synth_cells=61026 die_area_um2=37465 cell_area_um2=10796
             power_mw=40.74 setup_slack_ns=0.042477 hold_slack_ns=0.006443

Our own checks on the same layout (`make own-checks BUILD=build/r10`) passed: floorplan and SLVT rules, clock
report, scan flush of the routed netlist (16 chains of 869 to 870 flip-flops) and the four-state reset run. The
ECO stage put 48 delay cells in shift mode and 1 in functional mode, with 0 router violations. The commit after it
(1b060ad) only adds the macros' places to the outline-and-pin DEF; the floorplan and placement it gives are
byte-identical to R10's.

Worst slack per mode and corner (sign-off, SRAM paths are estimates on typical-only views):

=======  ==========  ==========  ==========  ==========
Mode     Setup SS    Hold SS     Hold TT     Hold FF
=======  ==========  ==========  ==========  ==========
func     +42.5 ps    +32.1 ps    +18.6 ps    +6.4 ps
shift    +143.3 ps   +20.4 ps    +12.7 ps    +6.4 ps
=======  ==========  ==========  ==========  ==========

Shift hold at SS rose from +5.2 ps (R06) to +20.4 ps. The worst hold at FF, +6.4 ps in both modes, is bank 15's
write data, which the ECO holds at 10 ps in its own extraction.

=============================  ==================  ==================
Figure                         R06 (old outline)   R10
=============================  ==================  ==================
die                            240.192 x 159.84    237.6 x 157.68
setup slack, func SS           +45.6 ps            +42.5 ps
hold slack, worst              +5.2 ps             +6.4 ps
static drop VDD / VSS          1.48% / 3.23%       2.13% / 2.12%
power (workload, SS)           40.1 mW             40.7 mW
standard cells                 69,962, 10,670 um2  70,840, 10,796 um2
utilization (own definition)   42.8%               44.9%
coverage lines / branches      99.6% / 98.8%       99.6% / 98.8%
mutants all / control          26 of 30 / 18 of   27 of 30 / 19 of 20
                               20 (earlier run)
router violations, DRC         0, 0                0, 0
=============================  ==================  ==================

The mutant survivors are 6, 12 and 28 (all) and 97 (control), each argued in *drsd specification and plan*,
section Verification status. Not run in R10: the final drop, whose whole run follows with both revisions in one
`make signoff`.
