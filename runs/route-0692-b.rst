Clock tree and routing with the SRAMs on the register tree
===========================================================

This run took the placed database of the RTL of commit ``d7cadd4``
(ENGINES = 4) through ``make cts route gds`` at 8 threads, with the flow of
this record's commit. The SRAM clock pins stay on their roots
(``runs/cts-0692-a.rst``), and global routing cuts M2 and M3 by 0.10 and
M4 to M7 by none. Clock tree, repair, routing, fill and GDS took under six
minutes. Timing is at SS and FF, per mode, on extracted wires of the routed
database, with the SRAMs' typical-only views, so figures at SRAM pins are
estimates.

Results
-------

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
Worst setup slack, link_occ            +22.1 ps (func and capture, SS)
Worst setup slack, fab_occ             +54.9 ps (func and capture, SS)
TNS                                    0 in every mode and corner
Worst hold slack at SS                 +20.7 ps (shift), +22.6 ps (func)
Worst hold slack at FF                 +5.6 ps (shift), +7.7 ps (func and
                                       capture)
Global route overflow                  5 tracks on 5 gcell edges (M2 4, M3 1)
Router violations                      3,354
Antenna violations                     0 (the kit's LEF has no rules)
Instances, as the plan counts them     103,257 (taps, tree, hold and repair
                                       buffers, SRAMs; no fill)
Clock buffers                          877 from the tree builder, SLVT
Hold buffers                           3,789 (2,493 after the tree, 1,296
                                       on the global routes)
SLVT share                             8.4% of the cells without taps and
                                       macros
Cell area before fill                  21,460 um2 (60%), SRAMs included
GDS                                    268 cells, only the three SRAM
                                       masters empty
=====================================  ==========================================

Clocks
------

Latency runs from the clock port through the controller to every register
and SRAM clock pin, on extracted wires and without the derates. Func and
capture gave the same figures. Skew is the spread of these arrivals.

=========  ======  ===================  ============  ============
Clock      Corner  Insertion (rise)     Spread, rise  Spread, fall
=========  ======  ===================  ============  ============
link_occ   SS      203.7 to 242.6 ps    38.9 ps       48.8 ps
fab_occ    SS      225.0 to 254.6 ps    29.6 ps       37.9 ps
link_occ   FF      123.7 to 155.2 ps    31.5 ps       38.5 ps
fab_occ    FF      146.1 to 169.0 ps    22.9 ps       29.2 ps
=========  ======  ===================  ============  ============

Both domains meet the specification's 60 ps and 380 ps. The controller
takes 84 to 98 ps of each insertion at SS. The engines' clock gates sit
about 190 ps up the link tree, so their gating checks see that much early
clock. The paths into their enables first missed by 100 ps after the tree,
and repair closed them.

Timing through the stages
-------------------------

==================  =========  ============================  =========
Stage               Setup, SS  Worst hold                    Instances
==================  =========  ============================  =========
Placement           +46.4 ps   -11.9 ps (shift, SS, ideal)   98,853
Tree and repair     +15.9 ps   +6.3 ps (FF)                  101,937
Global route        -52.5 ps   +1.7 ps (shift, FF)           101,937
Repair on routes    +19.1 ps   +4.3 ps (shift, FF)           103,257
Routed, extracted   +22.1 ps   +5.6 ps (shift, FF)           103,257
==================  =========  ============================  =========

Global route
------------

The 5 tracks of overflow sit on M2 at x = 109 to 120 um in the lowest 3 um
of the die, beside the south test pins, and one edge at x = 120 um,
y = 25 um, at a staging SRAM's pin edge. The router reports free tracks on
each, and detailed routing left no marker there. A cut of 0.10 to 0.30 on
M2 always left 5 to 20 tracks at these places, so the cure lies in the pin
spread along the south edge, not in the cut.

Router violations
-----------------

The 3,311 markers in the router's report fall as in
``runs/route-0692-a.rst``: 2,635 at the staging SRAMs' pin edges, 604
between the notch and the FC-1, link_clk and link_rst_n ports, and 72
elsewhere (M2 end-of-line 26, M1 corner spacing 9, M4 end-of-line 13, a few
cut spacing and minimum area). The first two come from the staging SRAM's
view (a signal pin on every M4 track) and from ports that touch the notch.
Neither can be mended by routing. A trial that kept the router's vias
inside the M4 pins (via-in-pin from M4 to M4) ended with the same 3,354
violations, the same types and places.

A second trial moved the 302 port shapes on the notch's inner edges 0.1 um
away from the notch before global routing, with the flow otherwise as in
this run. The router then reported 2,650 violations: none at the notch,
2,563 at the staging SRAMs' pin edges and 47 elsewhere. The port placement
should keep that gap.

Sign-off timing
---------------

We ran the sign-off command's slack check alone on this run's routed DEF,
with the project's configuration pointed at that DEF in place of the placed
one. It extracts afresh and times each mode at each corner one at a time.
All 57 items passed:

=========  ==========  ==========  ==========
Mode       Setup, SS   Hold, SS    Hold, FF
=========  ==========  ==========  ==========
func       +34.9 ps    +23.2 ps    +7.6 ps
shift      +136.0 ps   +23.2 ps    +7.6 ps
capture    +34.9 ps    +23.2 ps    +7.6 ps
=========  ==========  ==========  ==========

Sign-off reads setup 13 ps better and hold 2 ps better than the flow's own
extraction.

Not run or not judged
---------------------

- No full sign-off. Only the slack check ran on this layout; the routing,
  ir, power and DRC checks did not.
- Shift mode's figures come from the same tree, which carries scan_clk.
- Insertion and spread are read from the timer, not from a script of the
  project's own.
