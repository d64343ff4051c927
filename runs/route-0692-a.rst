First routed pass at 692 ps
===========================

This run took the clock tree with the SRAM clock pins taken off and hung on
buffers afterwards (``runs/cts-0692-a.rst``, placed RTL of commit
``d7cadd4``) through ``make route`` and ``make gds`` at 8 threads. Global
routing had M2 cut by 0.20, M3 by 0.15 and M4 to M7 by none. Setup and hold
were repaired on the global routes in all modes at SS and FF, the design was
routed in detail on M2 to M7 with pin access from M1, filled, written, and
then timed on extracted wires. The whole stage took two and a half minutes.

Results
-------

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
Global route overflow                  2 tracks on M2, after repair
Router violations                      3,291
Worst setup slack, func and capture    +37.4 ps (SS, extracted)
Worst hold slack                       +2.2 ps (shift, FF), +7.3 ps (func, FF)
Instances without fill                 103,276
SLVT share                             6.6% of the cells without taps and macros
Signal wire                            864,504 um
GDS                                    written, only the three SRAM masters
                                       empty
=====================================  ==========================================

Global route
------------

The first trial cut every layer by 0.15 beyond M3 and left 397 tracks of
overflow, most on M6 (207) and M4 (101), which carry the supply straps. With
0.05 there the overflow fell to 56 and with none to 4, all on M2, so the
straps already take the tracks that the cut was meant to keep. The tightest
places lie at x = 120 um along the south edge, near the test pins, and at
the staging SRAMs' pin edges.

Router violations
-----------------

Of 3,250 markers in the router's report, 2,572 lie within 1.5 um of a
staging SRAM's pin edge, 605 at the notch and 66 elsewhere. The context and
tag SRAMs route clean (7 markers at one tag SRAM).

::

    1045  Metal Spacing, M4, signal wire against the SRAM (its pins)
     624  Short, M4, signal wire against the SRAM's VDD or VSS pin
     421  Metal Spacing, M4, signal against supply
     415  EOL keep-out, M4, signal against supply
     604  between the FC-1, link_clk and link_rst_n ports and the notch

The staging SRAM's view puts its 210 signal pins on every M4 track
(0.144 um apart), between M4 supply rails that stop 48 nm inside its edge.
The context SRAM has its pins every 0.288 um and routes clean beside it.
Every wire that enters a staging pin ends next to its neighbours' ends and
next to a rail end, which the M4 end-of-line and spacing rules forbid, so no
router setting cures these. A view with its pins every second track (or on
two edges), or a wider pin pitch from the floorplan's side, is the cure.

The router reports the other 604 markers itself: each port on the notch's
inner edges touches the notch, which it counts as an obstruction, and no
wire can mend that. The ports need to stand clear of the notch edge.

Not run or not judged
---------------------

- No sign-off run. Skew and insertion delay came from the timer's latency
  report with derates only; ``runs/route-0692-b.rst`` has them without.
- The SRAM views are typical only, so every figure at an SRAM pin is an
  estimate.
- Antenna check: the kit's LEF has no antenna rules, and the check found
  none, as expected.
