Supply via stacks within the M6 width rule
==========================================

The second whole sign-off run (``runs/signoff-full-b.rst``) found 269
M6.W.2 and 69 V7.M7.EN.1 markers on 76 sampled windows.
Each sat in a supply via stack from an M5 strap to a 1.6 um M8 strap.
pdngen filled the whole crossing with cuts, so the stack's M6 pad was as
tall as the M8 strap (1.536 um), against a largest M6 width of 640 nm::

   polygon: (190.353,88.712;190.353,90.248;190.407,90.248;190.407,88.712)

Run route-0692-j (``149cf34``) gives the M5 to M8 stacks six rows of cuts
(``-max_rows 6``) in the core and staging grids, and makes three ECO router
calls whatever the second one gains.
The deck, stopped after 41 of its 76 windows, found none of either rule there,
where the same windows of route-0692-i held 210 and 61.

==================  =============  =============
Figure              route-0692-i   route-0692-j
==================  =============  =============
M6.W.2, 41 windows  210            0
V7.M7.EN.1          61             0
router, ECO calls   315, 153, 134  101 after
                    and 48         routing, then
                                   101, 101, 101
setup, func, SS     +58.4 / +61.4  +43.7 / +64.8
hold, worst at FF   +7.7 ps        +2.5 ps
instances           103,047        102,879
SLVT                14.8%          10.1%
==================  =============  =============

Setup is link / fab, and both layouts' timing is the flow's own on
extracted wires.
The change moved the routing, and the router now leaves 101 violations,
which the ECO calls did not reduce.
We took the grid fix all the same, since it clears a rule class over the
whole die, against 53 more router violations that stay listed in
``signoff/pending``.
The third whole sign-off run holds this layout (``runs/signoff-full-c.rst``).
