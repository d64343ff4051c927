Fourth whole sign-off run, route-0692-p
=======================================

Route-0692-p is the layout of commit ``9bba7a5`` built by ``make gds`` at
the default twelve threads from synthesis, on the RTL of ``b5d0b10``.
Its scripts are those of route-0692-n: clock nets on M5 to M7 in every
stage, the FC-1 pin rows ending 2.5 um from the notch's inner corner with
the cells there held to half density, and an M5 obstruction on the track
outside each staging SRAM's pin edge.
The build reproduced route-0692-n's figures exactly (26 router violations,
setup +36.2 ps link and +58.8 ps fab at SS, hold +0.1 ps in shift at FF,
102,641 instances), so the thread count did not change the result.

The run was ``signoff run signoff/fctx.toml --record -j 4``.
It took 93 minutes and gave ``SIGNOFF OPEN``: every check that failed is
listed in ``signoff/pending``.
``runs/signoff.csv`` was written by ``--record``, not by hand.

===========  =======  ========================================================
Check        Verdict  Figures and the report's lines
===========  =======  ========================================================
slack        PASS     57 of 57; setup +42.5 ps at SS (func and capture),
                      hold +6.7 ps at FF, +23.3 ps at SS
ir           PASS     ``drop/VDD: 2.9633 % (at most 3), 20.7 mV``;
                      ``drop/VSS: 2.7696 %``
clocks       PASS     24 of 24; port skew at most 7.3 ps, clock slew 31.6 ps
drc          OPEN     ``M2.S.6`` at (18.85, 69.49) and ``V0.M1.AUX.3`` at
                      (229.58, 68.71), both at router markers, on 76 of 378
                      windows
lvs          OPEN     ``3 shorts: _018447_ to _029346_, _018515_ to
                      _018646_, _018576_ to _018703_``, all on M6 between the
                      staging rows near y = 74 um
routing      OPEN     27 markers: M1 corner spacing 7, M2 end-of-line
                      keep-out 9 and end-of-line 3, M6 shorts 3, single
                      markers on M2, M3, M6 and V3
goals        OPEN     ``bench_intake_rate_pct: 97.83 (at least 99)``
coverage     PASS     98.9% of lines, 97.6% of branches
mutants      PASS     26 of 30 (86.7%), control 19 of 20 (95%)
all others   PASS     lock, design, bench, size, structure, equiv, rtl,
                      crossings, gatesim, placement, macros, grid,
                      parasitics, electrical, power, corners, sdc,
                      constrained, exceptions
===========  =======  ========================================================

=====================  =============  =============  =============
Figure                 route-0692-j   route-0692-k   route-0692-p
=====================  =============  =============  =============
router violations      101            87             26
routing markers        110            not run        27
LVS shorts             13             not run        3
DRC markers            6              not run        2
setup, SS (sign-off)   +48.3 ps       not run        +42.5 ps
hold, FF (sign-off)    +6.5 ps        not run        +6.7 ps
IR drop, VDD           3.17%          2.96%          2.96%
=====================  =============  =============  =============

The M6 shorts and most M2 markers lie over and between the staging rows,
where the markers moved once the M5 track beside the pin edges was blocked
(runs/route-0692-m.rst). The M1 corner-spacing markers lie among dense gates
east of the staging band (x 166 to 178 um, y 111 to 118 um). Neither class
has a fix yet.

The IR drop is unchanged from route-0692-k, since the grid is the same. No
margin under 3% was found in this run.
