R03: RTL changes for placed timing
==================================

With three lanes the same flow placed the RTL of commit d2bd95f at WNS -33.1 ps (TNS -97.7 ps). The worst
endpoints were the scheduler's skip choice (-38.7 ps), the lane's antenna power sum (-35 ps), the window energy
(-11 ps), the path from ``test_mode`` through the internal reset into ``ws_index`` (-10.5 ps) and the
scheduler's ``limit_low`` (-8.2 ps). Results of one netlist moved by 40 to 50 ps from one placement to another.

We changed the RTL where the structure caused the miss (commit 9fcbbee):

- the DMTC timer keeps the next opening plus the period in a register, so an advance is a copy;
- the scheduler registers its skip figures per carrier and picks them by the registered choice;
- the lane combiner registers the byte-product pair sums ahead of the 32-bit antenna-power add, and the window
  energy adds two registered pair sums (one more pipeline stage each, the flush wait follows);
- the history writer keeps the last written index in a register instead of decrementing the count.

Both runs used a copy of the same flow files, four threads, SS with ideal clocks.

=====================================  =================  =================
Figure                                 Before (d2bd95f)   After (9fcbbee)
=====================================  =================  =================
synthesis cells / registers            60,624 / 13,487    61,620 / 13,912
placed standard cells / area           63,983 / 10,061    65,207 / 10,245
WNS / TNS after detailed placement     -33.1 / -97.7 ps   +2.0 / 0.0 ps
=====================================  =================  =================

The closest paths afterwards were a correlator lane (+2.0 ps), the verifier's backlog rate (+2.3 ps), the DMTC
precompute (+19 ps), the DFT antenna path (+22 ps) and the threshold products (+22 ps). The bench passed all
runs before and after, with the same printed figures.
