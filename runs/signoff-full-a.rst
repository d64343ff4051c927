First whole sign-off run
========================

This run held the routed database of run route-0692-b (RTL of ``d7cadd4``,
copied aside before later routing trials) to the whole sign-off with
``signoff run signoff/fctx.toml -D stage=<copy> -j 2``.
It ran beside other work, at two jobs, and had not finished its DRC,
gate-level simulation, mutation, clocks and antenna checks when this record
was written, so those have no verdict here.
The RTL has changed since in one place (the reset synchronizers' bypass
muxes, ``runs/signoff-partial-a.rst``), so the crossings verdict below is that
of the older netlist.

Results
-------

===========  =======  ========================================================
Check        Verdict  Figures and the report's lines
===========  =======  ========================================================
lock         PASS     2 of 2
design       PASS     14 of 14
bench        PASS     16 of 16 items, 11 runs
coverage     PASS     lines 98.9%, branches 97.7%
size         PASS     87,265 synthesized cells
structure    PASS     6 of 6
equiv        PASS     routed against synthesized netlist, scan_en at 0
rtl          PASS     routed netlist against the RTL
crossings    FAIL     the 1,895 fab reset paths of the older netlist
placement    PASS     4 of 4
macros       PASS     15 of 15
grid         PASS     7 of 7
power        PASS     workload activity on the routed netlist
ir           PASS     2.22% on VDD, 2.03% on VSS (limit 3%), at the 161 and
                      138 feed points of ``[power] sources``
corners      PASS     14 of 14
slack        PASS     57 of 57; func setup +54.5 ps at SS, hold +24.3 ps at
                      SS and +8.1 ps at FF; shift and capture setup +136.0 ps
parasitics   FAIL     one loaded net has no parasitics (the open below)
electrical   FAIL     12 pins over the 320 ps slew limit at SS (worst
                      338 ps), 39 ports with no buffer
routing      FAIL     2 of 29 items; 2,727 markers, one open net
lvs          FAIL     8 shorts (one of them VDD to VSS), one open
===========  =======  ========================================================

The figures at the SRAMs rest on their typical-only views and are estimates,
and so are power and IR drop, since the SRAMs' power is the specification's
figure.

Routing
-------

The router's checker found 2,727 markers, most at the staging SRAMs' M4 pin
edges::

   1512 Metal spacing
    628 Short/M4
    421 Lef58EolKeepOut/M4
     42 Lef58EolKeepOut/M5
     26 Lef58SpacingEndOfLine/M4
   fail opens: 1 of 102883 signal nets open: _017346_ (_146030_/A1 on M1
        at 57.807 127.017 um does not reach _146030_/B1)

The fakeregfile_128x64 view has a signal pin on every M4 track, 0.144 um
apart, next to the ends of its supply rails. The context SRAMs, whose pins
stand two tracks apart, route clean. About 600 more markers come from FC-1
pins that touch the notch's edges. The LVS shorts and the open net follow
from the same markers.

Since this run
--------------

Runs route-0692-c to -e put a buffer on every switching port and repaired
slew behind the tree and on the routes. Their own timing and the
sign-off's slack and electrical checks on route-0692-e pass
(``runs/route-0692-c.rst``). The routing and LVS faults stay, and stand in
``signoff/pending``.
