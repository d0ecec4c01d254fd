R13: supply to the rows under the keep-out
==========================================

The final drop of R12 (commit fe6d025) had a static VDD drop of 2.71% and a VSS drop of 2.40% at SS. The locked
limit of 3% passes, but release 1.1 asks for at most 2.7% on each rail, and the base of the same commit read 2.12%
and 2.05%. This record finds the cause and gives the fix (commit 4994067).

Cause
-----

Both revisions were rebuilt from an empty build folder at commit 82d1c6d, whose RTL, patches and flow are those
of fe6d025, and ``signoff run signoff/drsd_final.toml --only ir`` read the same figures as R12 (VDD 2.71%, VSS
2.40%, 1,329 s). The drop analysis's voltage file puts the worst pins of each rail in one row::

    VDD  u_report_port.fifo_word[15][37]$_DFFE_PP_  M1  (227.367, 127.17)  0.612941 V   (17.1 mV)
    VSS  u_report_port.fifo_word[5][37]$_DFFE_PP_   M1  (228.501, 126.90)  0.015134 V   (15.1 mV)

These are the VDD rail at 127.17 um and the VSS rail at 126.90 um, the top rails below the keep-out's south
edge (127.68 um). In the final DEF the eleven M9 straps under the keep-out (x = 208.9 to 235.9 um) end at
126.68 um: the grid generator stops them 1 um short of the keep-out's routing blockage. The topmost stacks from
the rails to those straps are at 126.63 um (VDD) and 126.36 um (VSS). So the VSS rails at 126.90 and 127.44 um
and the VDD rail at 127.17 um had no stack from x = 207.6 um to the east edge, and their cells drew current
along the 0.018 um M1 and M2 rails from the stacks west of the keep-out, up to 30 um away. No M8 strap helps
there, since the strap rows stop 1.6 um short of the keep-out. In the final drop the report port's FIFO
flip-flops stand in those rows; the base's worst drop (2.12%) lay in the east cluster, so its cells there drew
less, but the base's voltage file of that build was not kept and its rows were not compared.

Fix
---

flow/pdn.tcl carries each M9 strap under the keep-out on to 0.15 um short of its south edge (127.53 um) and
copies the topmost stack of the strap, from M2 to M9 with its fill patches, one rail pitch of its net at a
time onto every rail that the longer strap now covers: 11 straps and 16 stacks (two VSS rails under each of
the five VSS straps, one VDD rail under each of the six VDD straps). Nothing enters the keep-out. The same grid
serves both revisions.

The floorplan rule keepout of `scripts/check_floorplan.py` had widened every special wire by half its width
at both ends, and so failed the carried straps (it read them 0.45 um into the keep-out). The database holds a
special wire flush with its end points (the strap drawn from 126.08 to 127.53 um is the box 126.08 to 127.53 um,
and an M8 strap from 0 to 237.6 um ends at the die edge), so the rule now widens a segment across its run only.
`make check-floorplan-broken` shows it failing on a layout with one strap carried 0.1 um into the keep-out::

    FAIL keepout: 30 x 30 um at (207.60, 127.68); VDD wire on M9

Results
-------

Both layouts rebuilt with the new grid (the final drop in a build folder of its own), each timed for drop with
``signoff run ... --only ir``:

==================================  ==========================  ==========================
Final drop                          before (82d1c6d)            after (4994067)
==================================  ==========================  ==========================
VDD drop, worst                     2.71%, (227.3, 127.2) um    2.12%, (216.1, 13.9) um
VSS drop, worst                     2.40%, (228.4, 126.9) um    2.07%, (233.4, 13.9) um
VDD, rows under the keep-out        17.1 mV (2.71%)             3.4 mV (0.54%)
VSS, rows under the keep-out        15.1 mV (2.40%)             5.8 mV (0.92%)
==================================  ==========================  ==========================

"Rows under the keep-out" are the pins at x > 207.6 um and 126.5 < y < 127.68 um in the voltage files. The worst
drop of each rail is now in the east cluster's register files, as in the base. The drop rests on the macros'
typical-only views and the specification's macro powers and is an estimate. The whole sign-off of both
revisions with this grid is *R14: whole sign-off and release of 1.1*.

VDD drop maps before and after (scale 0 to 3% of 0.63 V, 0.5 um a pixel, white where no pin is, made by
`scripts/drop_map.py` from the sign-off's voltage files); the line under the keep-out, at the top right, is gone:

.. image:: r13_vdd_before.png

.. image:: r13_vdd_after.png
