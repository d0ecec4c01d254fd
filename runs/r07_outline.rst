R07: outline check with the final drop's RTL
============================================

The outline of R04 to R06 (240.192 x 159.84 um) was derived from the placed base of R03 with a 10% allowance for
the clock tree, hold buffers and repair, and the requirement's 8% for the final drop. Both figures were guesses
until the final drop's RTL existed. We synthesized the final drop's patched RTL (eco/rtl.patch, first version)
and placed it in that outline with the same flow, and took the base's routed-to-placed ratio from the same flow.

Utilization is our own definition throughout: standard-cell area (no fill, taps or endcaps) over the core less
the macros (12,533 um2) and the keep-out (900 um2), as scripts/check_floorplan.py computes it.

=====================================  ===============  ==================
Figure                                 Base             Final drop
=====================================  ===============  ==================
cells after synthesis                  61,047           66,086 (+8.3%)
registers after synthesis              13,916           15,049
standard-cell area after synthesis     8,639 um2        9,380 um2 (+8.6%)
placed standard-cell area              10,246 um2       11,101 um2 (+8.3%)
routed standard-cell area              10,657 um2       11,546 um2 (est.)
routed / placed                        1.040            1.040 (taken)
utilization in 240.192 x 159.84 um     42.7%            46.3% (est.)
=====================================  ===============  ==================

The final drop's estimate, 46.3%, lies outside the 47% to 49% that we accept for the 48% target, so the outline
was derived again from these figures at 48% and 1.5:1, with the same pin edges and order and the same macro
arrangement::

    final cells  = 11,101 x 1.040                 = 11,546 um2
    core         = 11,546 / 0.48 + 12,533 + 900   = 37,488 um2
    height       = sqrt(37,488 / 1.5) = 158.09    -> 157.68 um (2.16 um steps)
    width        = 37,488 / 157.68 = 237.75       -> 237.600 um (0.432 um steps)

The new die is 237.6 x 157.68 um (37,465 um2, 2.4% less than before, within the specification's 38,393 um2). The
derivation stands in flow/floorplan.tcl, which writes the outline-and-pin DEF (make outline-def), and in the
specification, section Outline.

The base built on the new outline (same RTL, same flow, before the grid change of R08):

=====================================  ======================  ======================
Figure                                 240.192 x 159.84 um     237.6 x 157.68 um
=====================================  ======================  ======================
placed standard-cell area              10,246 um2              10,263 um2
routed standard-cell area              10,657 um2              10,791 um2
routed / placed                        1.040                   1.051
base utilization (routed)              42.7%                   44.9%
final drop utilization                 46.3% (est.)            48.5% (est., at 1.051)
flow's worst setup slack (SS)          +27.4 ps                +21.1 ps
=====================================  ======================  ======================

The tighter core costs the base about 130 um2 more repair. With that ratio the final drop's estimate is 48.5%,
inside the window. scripts/check_floorplan.py failed the first layout of the new outline on the register files
of the east column: they end exactly on the core edge, and the sum of origin and width lost a floating-point
bit. The check now rounds to the 1 nm grid.

Not run here: sign-off of the new outline (R08 and R09 take it).
