Runs
====

One row per run that decided something. Timing is at SS 0.63 V 100 C with 5% OCV (setup) and at FF
(hold), from the sign-off command where a sign-off run exists and from the flow's own report otherwise. Area is
the standard-cell area without fill, taps or macros. Records of the runs are in the files named in the first
column.

=====================  =========================  ===========  ==========  ===========  ========  =====  ==========
Run                    Stage reached              WNS (ps)     TNS (ps)    Hold (ps)    Overflow  DRC    Area (um2)
=====================  =========================  ===========  ==========  ===========  ========  =====  ==========
r01 lane count         synthesis, LANES 3/4/5     -11 est.     n/a         n/a          n/a       n/a    n/a
r02 first placement    detailed placement (L=4)   -70.2        -129.9      n/a          0.099 GP  n/a    10,722
r03 RTL timing         detailed placement (L=3)   +2.0         0           n/a          n/a       n/a    10,245
r04 r1                 routed                     +34 GR       n/a         n/a          2         2      n/a
r04 r9                 routed, sign-off           +41.6        0           +4.1         0         0      10,576
r04 r18                routed, sign-off           +24.6        0           +2.3         0         0      10,559
r06 first whole run    sign-off (fd9d9d4)         +37.1        0           -0.9         0         0      10,675
r06 second whole run   sign-off (ce913c5)         +45.6        0           +5.2         0         0      10,670
=====================  =========================  ===========  ==========  ===========  ========  =====  ==========

"GR" marks a figure at global route, "GP" the global placement overflow, "est." the synthesis estimate.
Figures resting on paths through the SRAMs use the kit's typical-only SRAM views with a 10% derate and are
estimates.
