R04: derived outline and the first flow to GDS
==============================================

We sized the outline from the placed three-lane base and took the flow through clock tree, routing and GDS
(runs r1 to r18 of the layout work, eight threads, RTL of commit 9fcbbee, no scan chains stitched yet).

Outline
-------

=================================================  ==========
Item                                               um2
=================================================  ==========
placed standard cells (64,274 cells)               10,074
routed base estimate, placed x 1.10                11,081
final drop, routed base x 1.08                     11,968
free core at 48%                                   24,934
macros                                             12,533
keep-out                                           900
core                                               38,367
outline at 1.5:1 on the row and site grid          240.192 x 159.84 = 38,392
=================================================  ==========

The routed base of r18 measured 10,559 um2, 42.3% of the free core, so the final drop lands near 45.7% by the
same 8% allowance.

Runs
----

====  ==========================================  =========  =================  ========  ==========  ====================================
Run   Change                                      Setup SS   Hold               Overflow  Router DRC  Sign-off items that failed
====  ==========================================  =========  =================  ========  ==========  ====================================
r1    first full flow                             +34 ps GR  not run            2         2           not run
r2    register-file gap widened (M4 spacing)      +38.1 ps   FF +11.4 ps        1         0           not run
r3    layer adjustment 0.2                        +22.6 ps   not run            0         0           23 slew misses on hold cells
r5    slew repair after hold repair               +24.5 ps   FF +10.0 ps        0         0           278 ports without buffer, shift hold -85 ps
r9    port buffers, APB root delayed to the core  +41.6 ps   FF +4.1 ps         0         0           IR 170% / 118%, TT clock slew 121 ps
r14   M8 straps over rows and cluster             +14.6 ps   FF +14.1 ps        0         0           IR 18.5% / 19.5%
r18   own buffer per SRAM clock pin               +24.6 ps   FF +2.3 ps         0         0           IR 16.2% / 15.7%
====  ==========================================  =========  =================  ========  ==========  ====================================

Setup and hold in the table are the sign-off figures where a sign-off run exists (r9, r14, r18) and the
router's own otherwise. Causes and fixes:

- The two register files stacked in the east cluster broke M4 spacing at their facing pin edges; the gap was
  widened (r2).
- Hold repair at FF left cells whose output slew broke Liberty's limit; slew repair now follows hold repair (r5).
- Sign-off wants a buffer at every port that switches, and shift-mode hold failed by 85 ps on the clk to pclk
  paths, because both clocks run at 10 ns there and the APB tree was 150 ps shorter. Port buffers and six
  buffers at the APB root, which bring its insertion delay to the core tree's, mended both (r9).
- The SRAM clock pins hung directly on leaf nets slowed those nets' edges to 121 ps at TT (limit 60 ps); each
  SRAM pin now has a buffer of its own beside it, fed in parallel with the nearest leaf buffer (r18).
- M8 straps could not lie over the rows in pdngen's own way, because they block the other net's rail stacks;
  0.4 um straps centred on rails of their own net, every eighth row, went in by script (r14).

Sign-off on r18 (layout checks only): setup +24.6 ps at SS, hold +2.3 ps (shift, FF), clock skew 15 ps,
latency 258 ps, clock slew 23.6 ps at TT, power 109.2 mW, router violations 0, DRC markers only of the kinds
stock blocks have (80 of 400 windows checked). Open: static IR drop 16.2% (VDD, 102 mV at the centre of history
bank 6) and 15.7% (VSS).

Diagnosis of the IR drop: the power report gives each history bank 3.1 mW and each register file 6.1 mW of
clock-pin energy from the macros' Liberty, drawn on every edge whether the macro is accessed or not, and the
sign-off command adds the specification's 0.4 mW and 2 mW on top. That current enters each macro through
single-cut stacks from its M4 pins. What followed: clock gates per macro access (commit 2144ef6) and more
stacks at the macro pins (R05).
