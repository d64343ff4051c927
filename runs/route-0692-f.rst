Router violations at the SRAM pins and the notch
================================================

Runs route-0692-f to -i started from the RTL of ``d7cadd4`` (unchanged
since, apart from the reset bypass cells of ``b5d0b10``) and took the flow
from synthesis to GDS with the floorplan changes below.
Each ran at 8 or 12 threads, and the router's counts repeated at both.

Cause
-----

The router's report of route-0692-e held about 3,340 violations.
We sorted them by place.
About 2,580 lay within 0.07 um of the pin edge of the eight staging SRAMs
placed R0, and almost none at their MY mates::

   328 gen_engine[0].gen_bank[3] (R0)    7 gen_engine[0].gen_bank[0] (MY)
   326 gen_engine[0].gen_bank[1] (R0)    9 gen_engine[0].gen_bank[2] (MY)
   ...
   relative x of the markers to the pin edge: 0.05 um 1,248, 0.07 um 840,
   0.03 um 312

The R0 SRAMs stood on a multiple of 48 nm, which put an M5 track exactly
over the middle of every 24 nm pin.
The router then dropped a via on the pin, and the via's M4 pad reached 13 nm
from the ends of the SRAM's M4 supply rails, which start 24 nm inside the
pin edge.
The MY mates, 8.36 um wide, had their pins 4 nm inside an M5 track outside
the SRAM, so the router came in on M4 from the channel.
The other 750 or so were one short and one end-of-line marker at every FC-1
pin, whose end touched the notch, which the router keeps as an obstruction.

Fixes
-----

* ``e4e9775``: every staging SRAM's pin edge stands 4 nm inside an M5 track
  outside it, and the FC-1 pins stand 0.1 um inside the notch's edges.
* ``3f85d91``: an ECO stage calls the router again on the routed database
  while each call gains, three calls at most.

Two further ideas were tried and dropped, since neither gained:
one free site east of every OAI22, AOI22, AOI221 and NOR4 gate (route-0692-g),
which the router's "more nets than tracks" places pointed at, and raising
each R0 SRAM by one M4 pitch so that facing pins use different tracks
(route-0692-h).

Results
-------

============  ===========  ==========  =========  =============  ========  =========
Run           Change       Router      After ECO  Setup SS       Hold FF   Instances
============  ===========  ==========  =========  =============  ========  =========
route-0692-e  before       3,341       -          +49.6 / +44.3  +6.8      103,909
route-0692-f  ``e4e9775``  315         -          +58.4 / +66.8  +3.4      103,047
route-0692-g  padding      302         150, 111   +53.9 / +66.0  +5.6      102,726
route-0692-h  SRAM rise    405         166, 117   +50.2 / +64.8  +6.0      102,644
route-0692-i  ``3f85d91``  315         153, 134,  +58.4 / +61.4  +7.7      103,047
                                       48
============  ===========  ==========  =========  =============  ========  =========

Setup is link / fab in func at SS and hold the worst of all modes at FF, on
extracted wires in the flow's own timing.
Global routing left 4 tracks of overflow on 4 gcell edges in every run.
Route-0692-i is the layout of the whole sign-off run in
``runs/signoff-full-b.rst``.

Four more router calls on route-0692-i took 48 violations to 40, 40 and 39
in 22 minutes, so the ECO stage stops at three.
The 48 left are 32 end-of-line markers between the M5 wires of neighbouring
pins, which come down on the one M5 track just outside a staging SRAM's pin
edge, 13 M1 corner-spacing markers at dense gates and 3 cut-spacing markers
on V3 and V4.
They stand in ``signoff/pending``.
