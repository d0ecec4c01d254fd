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
r07 outline check      placement, final drop      n/a          n/a         n/a          n/a       n/a    11,101
r07 new outline        routed (base)              +21.1 flow   0           n/a          0         n/a    10,791
r08 run 5 (grid)       sign-off --only ir etc.    n/a          n/a         n/a          0         0      n/a
r09 whole run          sign-off (0f38fe7)         +42.5        0           -34.0        0         0      10,791
r09 + ECO (copy)       sign-off --only slack      +42.5        0           +6.4         0         0      n/a
r10 base sign-off      SIGNOFF PASS (d030477)     +42.5        0           +6.4         0         0      10,796
fd1 final drop         sign-off --only slack, ir  +73.7        0           +8.0         0         n/a    11,660
fd2 base record        SIGNOFF PASS (6a729dc)     +42.5        0           +6.4         0         0      10,796
fd2 final record       gatesim fail (6a729dc)     +73.7        0           +8.0         0         0      11,660
fd2 base release       SIGNOFF PASS (9fa1858)     +42.5        0           +6.4         0         0      10,796
fd2 final release      SIGNOFF PASS (9fa1858)     +73.7        0           +8.0         0         0      11,660
fd2 make signoff       both PASS (43e3164)        +42.5/+73.7  0           +6.4/+8.0    0         0      n/a
r11 base spares        sign-off timing (eb54f91)  +54.6        0           +2.4         n/a       n/a    10,837
r11 final spares       sign-off timing (eb54f91)  +33.7        0           +7.1         n/a       n/a    11,673
r11 base, margin 6     sign-off timing (289f7f5)  +25.5        0           +8.0         n/a       n/a    10,837
r11 final, margin 6    sign-off timing (289f7f5)  +21.3        0           +7.3         n/a       n/a    11,710
r12 base record        SIGNOFF PASS (fe6d025)     +29.5        0           +7.3         0         0      10,841
r12 final record       unfinished (fe6d025)       +41.4        0           +7.9         n/a       n/a    11,693
r13 keep-out rails     sign-off ir (4994067)      n/a          n/a         n/a          n/a       n/a    n/a
r14 base record        SIGNOFF PASS (4994067)     +24.4        0           +7.7         0         0      10,804
r14 final record       SIGNOFF PASS (4994067)     +85.2        0           +8.7         0         0      11,708
r14 base release       SIGNOFF PASS (77c338f)     +24.4        0           +7.7         0         0      10,804
r14 final release      SIGNOFF PASS (91ffbc7)     +85.2        0           +8.7         0         0      11,708
r15 final m1           SIGNOFF FAIL (7ab6209)     +85.6        0           +8.7         0         0      11,708
r16 base record        SIGNOFF PASS (1d95ffd)     +24.4        0           +7.7         0         0      10,804
r16 final m1 record    record row only (1d95ffd)  +85.5        0           +7.4         0         0      11,708
r16 final m1 release   SIGNOFF PASS (cb0c334)     +85.5        0           +7.4         0         0      11,708
r17 base release       SIGNOFF PASS (3b2fc2c)     +24.4        0           +7.7         0         0      10,804
r17 final m1 release   SIGNOFF PASS (3b2fc2c)     +85.5        0           +7.4         0         0      11,708
r19 base trial 11      sign-off slack (93fb8a0)   +34.7        0           +6.1         0         n/a    9,660
r19 final trial 11     sign-off slack (93fb8a0)   +45.1        0           +7.7         0         n/a    10,618
r19 base record 1      equiv fail (93fb8a0)       +34.7        0           +6.1         0         n/a    9,660
r20 base record        SIGNOFF PASS (5babf6a)     +38.3        0           +6.3         0         0      9,649
r21 base trial         sign-off slack (b7d6e6f)   +32.8        0           +8.3         0         n/a    n/a
r21 final trial        sign-off slack (b7d6e6f)   +28.0        0           +8.9         0         n/a    n/a
r21 base record        SIGNOFF PASS (69b6307)     +7.0         0           +6.9         0         0      9,864
r21 final record       SIGNOFF PASS (69b6307)     +34.8        0           +8.0         0         0      10,704
r22 base trial         sign-off slack (5a9a574)   +45.4        0           +7.7         0         n/a    n/a
r22 final trial        sign-off slack (5a9a574)   +38.9        0           +7.9         0         n/a    n/a
r22 base record        SIGNOFF PASS (f70f499)     +45.4        0           +7.7         0         0      9,855
r22 final record       SIGNOFF PASS (f70f499)     +38.9        0           +7.9         0         0      10,725
r23 base record        SIGNOFF PASS (fe40d85)     +45.4        0           +7.7         0         0      9,855
r23 final record       SIGNOFF PASS (fe40d85)     +38.9        0           +7.9         0         0      10,725
=====================  =========================  ===========  ==========  ===========  ========  =====  ==========

"GR" marks a figure at global route, "GP" the global placement overflow, "est." the synthesis estimate, "flow"
the flow's own report. From r07 on the outline is 237.6 x 157.68 um; the final drop's rows are its own layout.
Figures resting on paths through the SRAMs use the kit's typical-only SRAM views with a 10% derate and are
estimates.
