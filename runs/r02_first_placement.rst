R02: first placement on the first outline
=========================================

The first pass through placement used the RTL of commit 9c94462 with four lanes and the plan's first outline
of 215.568 x 142.560 um (core), sized for 8,300 um2 of final-drop cells. Commands: ``make synth floorplan place``
with ``THREADS=4``; timing at SS 0.63 V 100 C with ideal clocks, 5% OCV and 27 ps setup uncertainty.

===========================  ==========
Figure                       Value
===========================  ==========
cells after synthesis        64,908
standard cells placed        68,370 (taps excluded)
standard-cell area           10,722 um2
utilization (free core)      62.0%
global placement overflow    0.099
WNS / TNS, global placement  -30.4 / -48.5 ps
WNS / TNS, detailed          -70.2 / -129.9 ps
SLVT share                   6%
equivalence                  proved
===========================  ==========

The worst path ran from the configuration register ``period`` into ``u_dmtc_timer.next_open``, a 24-bit add
that synthesis had built as a ripple chain. The outline was far too small for the measured area: the base alone
placed 10,722 um2 against the 8,300 um2 that the plan assumed for the final drop, so the plan's outline would
sit at 62% where the base should sit near 44%.

What followed: ``LANES = 3`` (R01), the RTL pipeline changes of R03, and an outline derived from the measured
area (R04).

Not checked in this run: clock tree, routing, the fast corner.
