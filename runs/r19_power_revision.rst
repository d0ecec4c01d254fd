R19: the power revision of both revisions
=========================================

Record R18 found the power of release 1.2 in flip-flops that are clocked every cycle (10.9 mW of the base's
24.2 mW beside the macro adder) and in the clock tree (4.5 mW), and three in four hold cells on scan links that
cross clock leaves, most of them for the 15 ps repair margin. This record takes the changes one at a time, each
with the row of R18 that asked for it, its estimate before routing and the sign-off figures where they were
run. The trial builds ran in a work tree of the flow, one change after the other (trials 1 to 12 below). Trial
11 was the layout of the first record run (commit 93fb8a0), which failed the sign-off's equivalence check on a
fault of the second stitch (section The second stitch's fault); trial 12 is that run's layout with the fault
mended.



The estimate
------------

`make power-estimate` runs the bench's workload on the netlist after the clock tree with every net's activity
recorded, and reports power at SS with placement parasitics and the limits' macro adder (16.4 mW). On release
1.2's base it reads 40.89 mW at the clock tree against the sign-off's 40.60 mW (+0.7%). By group it lies
further off, and the errors partly cancel: clock +4.2% and switching +6.6% from the placement parasitics of the
clock leaf nets, combinational -2.2% because the resizing after the tree is not yet there, and +0.21 mW of
activity in logic behind registers without reset, which toggles in our run and not in the sign-off's. It judges
a change by its difference to the estimate before it, and the sign-off gives the figure.

Changes
-------

Clock gates from synthesis (R18 rows flip-flops and clock tree)
    Synthesis turns each load enable that 4 or more register bits share into an ICGx2 gate ahead of at most 24
    of them (tools/synth.tcl), in place of the multiplexer ahead of each D. The gates' SE pin goes to
    `scan_en` (flow/scan.tcl), so the gates are open in shift and the equivalence proof holds them in
    functional mode with `scan_en` at 0, as before. The base gets 367 gates over 7,119 register bits, the final
    drop 428 over 7,231; 3,148 and 3,584 bits stay behind the RTL's own gates and 3,649 and 4,253 run free (2,609
    and 2,906 on `clk`). The proof of the placed netlist against the RTL passes (41 s).

    ==========================  ================  ===========================  ==========================
    Base, mW                    Release 1.2       Gated, estimate (trial 2)    Gated, sign-off (trial 4)
    ==========================  ================  ===========================  ==========================
    total                       40.60 (est 40.89) 33.79                        33.48
    sequential                  10.95             5.90                         5.77
    clock                       4.50              2.98                         2.92
    combinational               3.39              3.15                         3.02
    ==========================  ================  ===========================  ==========================

    The clock tree now serves 367 gates in place of their 7,119 flip-flops, but the tree builder puts a buffer
    behind 382 of the gates, so it has 929 buffers against 708. Those behind the gates run only when their gate
    opens. The enable multiplexers go: synthesis gives 49,740 cells in place of 60,817, and the standard-cell
    area falls by about a tenth (see Utilization).

    Gated as it stood, the base took 8,188 hold cells (trial 1, against 4,530): 6,384 on scan links, because
    the chains, stitched by location before the tree, now also crossed between gated and free branches.

Scan chains by clock leaf (R18 row scan shift, cause skew and margin)
    After the tree the chains are stitched again, leaf by leaf (flow/scan_stitch.tcl from flow/cts.tcl): the
    flip-flops on one clock net follow each other, and the leaves are walked in a serpentine by their centres.
    The first stitch after global placement stays, so that placement sees the chain wires. Shift links that
    cross leaves fell from 7,344 to 678 and hold cells from 8,188 to 2,451 (trial 2), 558 of them on scan
    links. Chain wire doubled (25 mm to 50 mm), which only shift drives.

Larger delay cells (R18 cells by master: 3,646 of 4,530 were HB1)
    Hold repair takes HB3, HB4 and buffers only: 2,451 to 2,033 hold cells (trial 3); 2,101 with the new spare
    groups (trial 4).

Hold margin from the correlation (R18 row margin)
    R18 found the flow's FF hold at most 5 ps above the sign-off's on the endpoints with hold cells, and 3 ps
    are asked, so every repair keeps 8 ps (15 ps after the tree and 10 on global routes before, 6 in the ECO),
    10 ps at macro inputs in the ECO. 2,101 to 1,635 hold cells (trial 5). A try with 15 ps kept at macro inputs
    by a flow-only clock uncertainty gave 2,124 cells, with 820 buffers from the second repair on global routes,
    and was dropped (trial 6).

Routed ECO at shared macro nets, port nets held
    In trial 5 the ECO put a delay cell ahead of one history bank's write-data pin a round, and the fourth bank
    on the same net ended at 3.3 ps once routed (trials 7 to 10 tried the ECO's grouping). The ECO now puts a cell ahead of every macro input of a net as
    soon as one of them is below the margin. Grouping every endpoint by net was tried first and overloaded its
    delay cells (29 fF against 23 fF at four pins) and put a delay cell on presetn's net; sign-off's port rule
    failed presetn, whose reset synchronizer repair had moved beside the port buffer. The port nets are now
    dont_touch once the port buffers are in (flow/place.tcl), and the second stitch starts each chain behind
    its scan_in buffer. Trial 11: 1,750 hold cells in the base and 2,112 in the final drop.

Results of trial 11
-------------------

These are the figures of trial 11, whose netlist carries the stitch's fault below in one register's cone; trial
12 mends it, and the second record run gives its sign-off figures.

Sign-off figures are from `signoff run ... --only slack,electrical` (both pass) and `--only power` on the trial
layouts; power on the final layouts comes from the record run.

=============================  ==============  ==============  ==============  ==============
Figure                         Base 1.2        Base 1.3        Final drop 1.2  Final drop 1.3
=============================  ==============  ==============  ==============  ==============
power, estimate at the tree    40.89 mW        33.64 mW        41.42 mW      34.80 mW
hold cells                     4,530           1,750           5,252           2,112
setup, func SS                 +24.4 ps        +34.7 ps        +85.5 ps        +45.1 ps
hold, func FF                  +9.2 ps         +8.4 ps         +8.7 ps         +9.4 ps
hold, func TT / SS             +20.6 / +28.0   +16.7 / +27.9   +18.1 / +22.9   +15.3 / +26.8
hold, shift FF                 +7.7 ps         +6.1 ps         +7.4 ps         +7.7 ps
hold, shift TT / SS            +11.8 / +20.9   +15.7 / +24.5   +14.8 / +22.9   +10.9 / +17.5
synthesized cells              60,817          49,740          65,730         54,355
utilization (check_floorplan)  45.0%           40.2%           48.7%           44.2%
SLVT share                     12.2%           7.5%            12.2%           14.1%
=============================  ==============  ==============  ==============  ==============

The final drop's columns for 1.2 are metal revision 1's (R17), but for the estimate, which is of release 1.1's
final drop at the tree (41.42 mW against metal revision 1's sign-off 41.22 mW). Its setup fell from +85.5 ps to +45.1 ps: the
gates' enables are timed against the gates' clock pins, which the tree clocks ahead of the registers.

Hold cells after the changes (`make hold-buffers` with the sign-off's slacks of the trial layouts):

=====================  =============  =============
Class                  Base           Final drop
=====================  =============  =============
scan shift             174 / 157      243 / 230
functional data        897 / 591      1,013 / 665
clock-domain crossing  180 / 172      118 / 109
macro input            499 / 412      738 / 485
all                    1,750 / 1,332  2,112 / 1,489
=====================  =============  =============

Scan shift fell from 3,390 to 174 cells. Functional data nearly doubled (471 to 897), because gated and free
branches of the tree meet with more skew than free leaves did: skew is the cause at 373 of the base's 1,332
endpoints (579 cells, median 19.4 ps). 1,210 of the base's 1,332 endpoints with hold cells still keep more than
20 ps at every corner at sign-off, so the repair gives more than its margin; that is where the next cut lies.
The flow's FF hold lay within -4.8 to +7.3 ps of the sign-off's (mean -0.6 ps) on these endpoints, as in R18.

The second stitch's fault
-------------------------

The record run of commit 93fb8a0 failed `equiv` on the base: 1 of 13,941 registers' next states differ from the
synthesized netlist, u_verifier.u_sss.runner_metric[5]. Its cone in the final netlist reads
u_verifier.u_sss.z_write_address[4], which its cone in the placed netlist does not. At placement that flip-flop
was the last of a chain, and repair had put a slew buffer (load_slew4353) behind it for its logic and for the
chain's port buffer together. The second stitch walked back from scan_out through the buffers, took
load_slew4353 as the chain's end buffer and moved its input to the new last flip-flop, so that the logic behind
it read the wrong register. The walk now stops at a buffer that drives anything beside the next buffer of the
port, and the stitch fails if a moved end buffer drives anything but the way to its port, or if any input pin
other than a scan input changed its net. With the old walk the check stops the clock-tree stage ("the second
stitch changed 1 pins that are no scan input: load_slew4353 (drives 2 loads)"), and with the new one it passes
(trial 12, commit 5babf6a). The equivalence proof that CI runs is of the placed netlist, before the second
stitch, so it could not see the fault; the sign-off's check of the final netlist did.

Trial 12: 1,617 hold cells in the base and 2,167 in the final drop, flow setup +30.5 and +68.3 ps, flow hold
+8.5 and +8.2 ps, utilization 40.2% and 44.3%.

Utilization
-----------

The gates removed about 6,000 enable multiplexers (AO32x1, 0.117 um2 each), and with the hold cells that went
the base's standard cells fell from 10,804 to 9,660 um2 (45.0% to 40.2% of the free core) and the final drop's
from 11,708 to 10,618 um2 (48.7% to 44.2%). The final drop's 47% to 49% is missed. The outline and pins are
frozen and nothing may be padded, so the figure stays open (signoff/pending, utilization_final_drop). Reaching it
would mean keeping the multiplexers behind the gates or giving up the gates.

Not run here
------------

The whole sign-off of the trial layouts was not run here; the record runs of commits 93fb8a0 (trial 11, stopped
after its equivalence failure) and 5babf6a (trial 12) are those runs. The
estimate of the final drop of release 1.2 was not compared with its own sign-off, since only metal revision 1's
exists.
