R05: static IR drop at the SRAMs
================================

The sign-off IR check of R04 (r18) failed on both rails, 16.2% on VDD (102 mV at the centre of history bank 6)
and 15.7% on VSS, against 3%. Two causes showed in the power and drop reports.

- Macro power. The power report gave each history bank 3.1 mW and each register file 6.1 mW from the macros'
  Liberty, which charges clock-pin energy on every edge, accessed or not. The sign-off command adds the
  specification's 0.4 mW and 2 mW to that. We gated each history bank and each register-file port with its own
  access enable (commit 2144ef6), and read the cell-table snapshot in one idle cycle of sixteen instead of every
  idle cycle (commit fd9d9d4), since that read kept the register files' read clocks running.
- Grid. The drop map showed the worst banks were those with no bump of their net above them: their M8 straps
  ended at the bank edge, so they were fed only down the M9 straps from the rows beyond. Each macro pin also
  reached M8 through a few single-cut stacks. The M8 straps now bridge the channels and bank gaps, each macro
  pin gets a stack every 1.92 um (history) or 0.96 um (other macros) where its net's strap lies above, and the
  cluster straps reach the VSS bumps 20 um further west (commit 32a2490).

Sign-off ``--only ir,grid,macros,routing`` on layouts built for this comparison (the bumps unchanged, a 50 um
grid per rail):

============================  ========================  ========================  =====
Run                           VDD                       VSS                       Limit
============================  ========================  ========================  =====
r18 (R04)                     16.2% (102 mV)            15.7% (98.7 mV)           3%
SRAM clock gates, old grid    3.56% (22.4 mV), bank 6   5.65% (35.6 mV), RF 0, 1  3%
SRAM clock gates, new grid    2.13% (13.4 mV), RF 0     4.14% (26.1 mV)           3%
============================  ========================  ========================  =====

In the last row the worst VSS point lies in the channel between the register-file columns of the east cluster
(x 224.3, y 25.9 um); history banks are below 0.4%. Router violations stayed at 0 and setup and hold moved by
about 1 ps. The snapshot change came after these runs; its effect is in R06. RF stands for a cell-state register file.

Not checked in these runs: the KLayout deck on the new M8 bridges (the whole run of R06 covers it).
