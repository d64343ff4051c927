Global route overflow at the notch's inner corner
=================================================

Run route-0692-l (``f5a7c0a`` on the netlist of route-0692-k, ``make eco
THREADS=6``) took the layout from the floorplan through the ECO stage in
about 8 minutes.

Cause
-----

Every routed run so far kept one to four tracks of global route overflow
after repair.
Route-0692-k's report names the edge, a vertical M3 edge in the gcell at the
notch's inner corner (202.5, 89.91)::

   violation type: Vertical congestion
   srcs: net:_014494_ net:_015729_ net:_041843_ net:net19146 net:net21327 ...
   comment: capacity:7 usage:8 congestion:1
   bbox = (202.3500, 89.4900) - (202.9200, 90.0600) on Layer -

The notch cuts that gcell and its neighbours, so they keep only a few tracks.
Both FC-1 pin rows ran down to 0.5 um from the corner (link_clk on the west
edge, link_rst_n on the south edge), and the port mux and the output
buffers (``output21900``, ``output21958`` and others) gather at the corner,
so the wires to the last pins of both edges crossed there.
The same place held about 25 of route-0692-k's 87 router violations
(picture ``runs/route-0692-k-corner.png``, markers drawn as dark squares by
``flow/picture.tcl`` with ``PICTURE_MARKERS``).

Fix
---

* ``f5a7c0a``: both FC-1 pin rows end 4 um from the corner, with the port
  order unchanged, and a placement blockage of 8 x 8 um at the core's inner
  corner holds cells there to 50% density.
* ``aae5a89``: the placement stage now also names M5 to M7 for clock nets,
  through the one procedure that every stage calls.

Results
-------

Both global routes of the stage reported no overflow::

   M3             1029409        309695           30.08%             0 /  0 /  0
   Total          5400863       1514652           28.04%             0 /  0 /  0

The congestion report file was not written again, as it is only written
when there is congestion.

==========================  ==============  ==============
Figure                      route-0692-k    route-0692-l
==========================  ==============  ==============
overflow after repair       1 track (M3)    0
router violations, ECO      87              38
setup, func, SS             +60.6 / +61.4   +58.1 / +67.6
setup, shift, SS            +175.9          +105.3
hold, worst at SS           +20.5           +20.1
hold, worst at FF           +5.9            +5.8
link insertion, skew        241.8, 26.8     242.3, 31.2
fab insertion, skew         246.4           251.4, 28.6
SLVT                        11.7%           13.1%
instances                   103,068         102,552
==========================  ==============  ==============

Setup is link / fab, and every figure is the flow's own, on extracted wires.
Insertion and skew are the ECO stage's sink latency in func at SS, without
derates, in ps.

The 38 violations left (``runs/route-0692-l-markers.png``) are 16 M1
corner and metal spacing markers at dense gates, four of them at the fabric
input buffers on the west edge; 7 cut spacing and end-of-line markers at
the pin edges of the staging SRAMs placed R0 (x = 39.41, 66.22, 70.13,
92.98 and 96.89 um, ``runs/route-0692-l-staging.png``) and 6 more in the
channels just below and between their rows; and 8 M6, M7 and V6 markers on
port nets at (202.3, 88.7), in the margin just below the notch's corner
(``runs/route-0692-l-corner.png``).
IR, DRC and LVS were not run on this layout.

The floorplan and scan check (``make check-floorplan``) failed on the
placed design of this pin placement::

   CHECK pins         FAIL  link_clk not at the notch corner, link_rst_n not at the notch corner

It holds both pins within 3 um of the corner, and a gap of 4 um put them
4.0 um away.
Route-0692-n therefore ends the rows 2.5 um from the corner.
