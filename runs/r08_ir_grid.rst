R08: VSS drop in the east cluster
=================================

R06 left one open check: static IR drop on VSS, 3.23% (20.4 mV) against 3%, in the channel of the east cluster
and at register file 1. The cluster (four register files and the DFT RAM, about 10 mW with the specification's
macro powers) sits 20 to 35 um east of the nearest VSS bumps, while VDD bumps stand right above it. Its VSS
current had to cross the west register-file column on 0.4 um M8 straps that alternate with VDD straps, so VSS had
about a quarter of the M8 area along that path. The drop map of R06 showed the step: about 7 mV west of the west
column and 14 to 18 mV east of it. The bumps were not moved; they stand for the package (*drsd integration notes*,
section Supply bumps).

Each idea was judged with ``signoff run signoff/drsd.toml --only ir`` (later with grid, routing and drc) on a
layout built for it:

=======================================================  ==============  ==============  ==============
Grid (flow/pdn.tcl)                                      VDD             VSS             Outline
=======================================================  ==============  ==============  ==============
R06, strap lines over the whole cluster area              1.48%           3.23%           240.192 x 159.84
1: VSS on every rail west of and between the columns      11.80%          2.96%           240.192 x 159.84
2: as 1, east column's lines cut off from the channel     pass            9.12%           240.192 x 159.84
3: VSS on every rail from the cluster's west edge to      2.66%           1.90%           240.192 x 159.84
   the east edge, no VDD lines over the west column
4: as 3, every second VDD line kept over the west column  2.13%           error           237.6 x 157.68
5: as 4, the M9 strap beside the keep-out carried on      2.13%           2.12%           237.6 x 157.68
=======================================================  ==============  ==============  ==============

- Run 1 lost VDD over the east column: its VDD lines no longer reached the VDD strap west of it.
- Run 2 cut the east column's VSS lines off from the channel, and VSS rose to 9.1%.
- Run 3 halved the VSS drop but moved the VDD drop to the west register files (2.66%), whose VDD pins then
  reached M9 only through one stack per pin row and strap.
- Run 4 was the first on the outline of R07. Sign-off refused the bump at (206.2, 150) um, which lay on no VSS
  wire: the new keep-out starts at x = 207.6 um, and pdngen ended the M9 strap under that bump 1 um short of the
  keep-out, within the wide-metal spacing of its west edge. Run 5 carries that strap on to the north edge at
  0.96 um, which needs only 0.5 um of spacing.

The sign-off report of run 5::

    PASS  grid         7 of 7 items passed, 101 s
    PASS  drc          3 of 3 items passed, 469 s
    PASS  routing      6 of 6 items passed, 518 s
    FAIL  ir           2 of 3 items passed, 709 s
            fail pending/drop/VSS: nothing fails under the pending row drsd:ir:drop/VSS: remove the row

    VDD  Worstcase IR drop: 1.34e-02 V   Percentage drop: 2.13 %
    VSS  Worstcase IR drop: 1.33e-02 V   Percentage drop: 2.12 %

The pending row was removed. Both rails now keep 0.57 points of the 2.7% we aim at, for the final drop's logic
beside the cluster. The VSS drop maps of R06 and run 5 (scale 0 to 3.5% of 0.63 V, made by scripts/drop_map.py):

.. image:: r08_vss_before.png

.. image:: r08_vss_after.png

Not checked in these runs: timing (the grid adds no signal wire, but run 5 was a new placement), LVS and the rest
of the sign-off, which the whole run of R09 covers.
